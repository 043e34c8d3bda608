# ==============================================================
#  floorplan.tcl
#  Outline, tracks, macros, taps and pins
# ==============================================================
source [file dirname [info script]]/common.tcl

read_verilog $build/1_synth.v
link_design $level
read_mode_sdc

# --------------------------------------------------------------
#  Outline and tracks
# --------------------------------------------------------------
source $build/outline.tcl
source $platform/openRoad/make_tracks.tcl

# --------------------------------------------------------------
#  Macros
# --------------------------------------------------------------
source $build/macros.tcl
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
    }
}

# --------------------------------------------------------------
#  Taps
# --------------------------------------------------------------
# Row pieces under 14 um beside a macro are dropped: the tap rule could not be
# met in them.
tapcell -distance [dict get $cfg TAP_DISTANCE] \
    -tapcell_master [dict get $cfg TAP_CELL] -endcap_master [dict get $cfg TAP_CELL] \
    -halo_width_x [dict get $cfg MACRO_HALO_X] -halo_width_y [dict get $cfg MACRO_HALO_Y] \
    -row_min_width [dict get $cfg ROW_MIN_WIDTH]

# --------------------------------------------------------------
#  Pins
# --------------------------------------------------------------
source $build/pins.tcl

write_db $build/2_floorplan.odb
