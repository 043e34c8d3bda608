# ==============================================================
#  route_cleanup.tcl
#  Mending of markers left by detailed routing
# ==============================================================
if {$route_markers > 0} {
    set route_markers [finish_route]
}
