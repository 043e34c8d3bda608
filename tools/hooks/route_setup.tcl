# ==============================================================
#  route_setup.tcl
#  Repair settings of laypnr for routing and ECO
# ==============================================================
# laypnr's repair also buffers nets against crosstalk that no limit asks
# for. Over the top's partitions that strings thousands of buffers and
# overflows the routes, so those cures are turned off at both levels.
set_signoff_parts -noise_cures 0

# Price of area and choice of buffers, where the level sets them
if {[dict exists $cfg REPAIR_AREA_PER_PERIOD]} {
    set_opt_config -area_per_period [dict get $cfg REPAIR_AREA_PER_PERIOD]
}
if {[dict exists $cfg REPAIR_ALL_BUFFERS] && [dict get $cfg REPAIR_ALL_BUFFERS]} {
    set_opt_config -disable_buffer_pruning 1
}
