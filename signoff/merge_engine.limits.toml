# merge_engine: the specification's limits for the hardened partition

kind = "block"
kit  = "asap7"

# planned size ceiling, twice the 47,000-cell estimate
cells = 94000

[limits]
# 3% at 1.25 times virus power is 2.4% at virus power, of which the partition holds 0.6%
ir_drop_pct = 0.6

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

# signal and supply routing on M1 to M6
[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# SRAM power for IR analysis, estimates at full activity
[power.macro_mw]
fakeregfile_128x64 = 2.0
fakeregfile_64x64  = 1.5
fakeram7_128x64    = 1.2
fakeregfile_32x46  = 0.4

# one key per cycle in the sustained workload
[[goal]]
figure = "bench_keys_per_kcycle"
min    = 995

# outline at RTL freeze: die 355.968 x 75.600 um, the strip that 62% utilization gives
[[goal]]
figure = "die_area_um2"
max    = 26912
