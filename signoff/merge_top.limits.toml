# merge_top: the specification's limits for the top level

kind = "block"
kit  = "asap7"

# planned size ceiling for the top's own logic, twice the 32,000-cell estimate
cells = 64000

[limits]
# 3% at 1.25 times virus power is 2.4% at virus power, of which the top holds 1.8%
ir_drop_pct = 1.8

# register clock, divided by two from the core clock
[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 1.428
uncertainty_ns = [0.008, 0.025]

# register clock forwarded to the AXI4-Lite master
[[timing.clock]]
name           = "clk_reg_out"
modes          = ["func"]
period_ns      = 1.428
uncertainty_ns = [0.008, 0.025]
optional       = true

# core clock, 1.4 GHz at SS 0.63 V 100 C
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.714
uncertainty_ns = [0.008, 0.025]

# scan shift clock, 100 MHz
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# register domain in shift follows the scan clock through the divider's test enable
[[timing.clock]]
name           = "clk_reg"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]
optional       = true

# channel ports, controllers adjacent
[[timing.port]]
name      = "ch*"
modes     = ["func"]
input_ns  = [0.0, 0.290]
output_ns = [0.0, 0.290]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# AXI4-Lite, across the die, counted from the forwarded register clock
[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.780]
output_ns = [0.0, 0.780]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# signals to M7, M8 and M9 for power only
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# one key per cycle in every engine, runs packed to 32 bits a key
[[goal]]
figure = "bench_min_engine_keys_per_kcycle"
min    = 995

# outline at RTL freeze: die 464.832 x 479.520 um, six partitions beside a 100 um spine
[[goal]]
figure = "die_area_um2"
max    = 222900
