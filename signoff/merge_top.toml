# ============================================================
# merge_top.toml
# Sign-off configuration of the top level
# ============================================================

# The bump list is written by the power-grid stage of the flow
include = ["signoff/merge_top.limits.toml", "build/merge_top/power_sources.toml"]
design  = "designs/merge_top.json"

[files]
synth = "build/merge_top/1_synth.v"
def   = "build/merge_top/6_final.def"
gds   = "build/merge_top/6_final.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/merge_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/merge_top.shift.sdc"]

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------

# Reset and scan pins take the channel ports' budget in functional mode
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.290]
output_ns = [0.0, 0.290]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# The tester drives and samples every pin 4 ns from the scan clock edge
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

[[macro]]
name = "merge_engine"
lef  = "build/merge_engine/abstract/merge_engine.lef"
gds  = "build/merge_engine/6_final.gds"
lib  = { slow = "build/merge_engine/abstract/merge_engine_slow.lib", typical = "build/merge_engine/abstract/merge_engine_typical.lib", fast = "build/merge_engine/abstract/merge_engine_fast.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan, and the chains are stitched after global placement with lockup latches between levels"

# ------------------------------------------------------------
# Structure
# ------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches hold each chain's bit through the clock's high phase where a chain crosses into a partition"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp", "axi_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface specification states"

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wstrb"]
reason = "registers are word aligned and every write writes the whole word, so the byte offset and the strobes are ignored, as the interface specification states"

# ------------------------------------------------------------
# Power workload
# ------------------------------------------------------------

[power]
mode     = "func"
workload = "test=virus"
