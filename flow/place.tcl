# ==============================================================
#  place.tcl
#  Global placement, stitching and detailed placement
# ==============================================================
source [file dirname [info script]]/common.tcl

load_stage 4_scan
read_mode_sdc
set_routing_layers -signal [dict get $cfg MIN_LAYER]-[dict get $cfg MAX_LAYER]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL*}

# --------------------------------------------------------------
#  Global placement and scan
# --------------------------------------------------------------
global_placement -density [dict get $cfg PLACE_DENSITY] -skip_io
source [file dirname [info script]]/stitch.tcl

# --------------------------------------------------------------
#  Repair and legalization
# --------------------------------------------------------------
estimate_parasitics -placement
set_max_fanout [dict get $cfg MAX_FANOUT] [current_design]
repair_design
detailed_placement
check_placement -verbose

# --------------------------------------------------------------
#  Reports
# --------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -format end
report_wns
report_tns
report_design_area

write_db $build/5_place.odb
write_def $build/5_place.def
write_verilog $build/5_place.v
