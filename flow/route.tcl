# ==============================================================
#  route.tcl
#  Global and detailed routing and fill
# ==============================================================
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl

load_stage 6_cts
set ::clock_tree_built 1
read_mode_sdc
set layers [list -signal [dict get $cfg MIN_LAYER]-[dict get $cfg MAX_LAYER]]
if {[dict exists $cfg CLOCK_TRUNK_LAYERS]} {
    lappend layers -clock [dict get $cfg CLOCK_TRUNK_LAYERS]
}
set_routing_layers {*}$layers
set_dont_use [dict get $cfg DONT_USE]

run_hook route_setup

# The platform gives the supply-only layers no resistance
foreach {layer resistance} [dict get $cfg SUPPLY_LAYER_RC] {
    set_layer_rc -layer $layer -resistance $resistance
}

# --------------------------------------------------------------
#  Global route
# --------------------------------------------------------------
global_route -congestion_report_file $build/7_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# --------------------------------------------------------------
#  Repair on global routes
# --------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin [dict get $cfg SETUP_MARGIN]
repair_timing -hold -hold_margin [dict get $cfg HOLD_MARGIN]
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build/7_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_repaired
report_clocks

# --------------------------------------------------------------
#  Antennas
# --------------------------------------------------------------
if {[check_antennas] > 0} {
    repair_antennas -jumper_only
}

# --------------------------------------------------------------
#  Detailed route
# --------------------------------------------------------------
detailed_route -output_drc $build/7_route_drc.rpt -verbose 1
set route_markers [count_markers $build/7_route_drc.rpt]
run_hook route_cleanup
puts "route: $route_markers router violations"
check_antennas -report_file $build/7_route_antenna.rpt

# --------------------------------------------------------------
#  Fill
# --------------------------------------------------------------
filler_placement [dict get $cfg FILL_CELLS]
global_connect
check_placement -verbose
write_db $build/7_route.odb
write_def $build/7_route.def

# --------------------------------------------------------------
#  Extracted timing
# --------------------------------------------------------------
# Extraction drops the router's patches, so it follows every write
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_route.spef
foreach corner $corners {
    read_spef -corner $corner $build/7_route.spef
}
report_stage route
report_clocks
report_gate
