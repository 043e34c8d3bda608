# ==============================================================
#  route_setup.tcl
#  Repair settings of laypnr before global routing
# ==============================================================
# laypnr's repair also buffers nets against crosstalk that no limit asks
# for. Over the top's partitions that strings thousands of buffers and
# overflows the routes, so those cures are turned off at both levels.
set_signoff_parts -noise_cures 0
