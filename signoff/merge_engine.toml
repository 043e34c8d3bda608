# ============================================================
# merge_engine.toml
# Sign-off configuration of the hardened partition
# ============================================================

include = "signoff/merge_engine.limits.toml"
design  = "designs/merge_engine.json"

[files]
synth = "build/merge_engine/1_synth.v"
def   = "build/merge_engine/6_final.def"
gds   = "build/merge_engine/6_final.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/merge_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/merge_engine.shift.sdc"]

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------

# Every port is registered at the pin, so the top's spine registers see
# nearly a whole cycle on each side of the boundary.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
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
reason = "scan flops are swapped after the floorplan and the chains are stitched after global placement"

# ------------------------------------------------------------
# Power workload
# ------------------------------------------------------------

[power]
mode     = "func"
workload = "test=virus"
