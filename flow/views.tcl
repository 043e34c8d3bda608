# ==============================================================
#  views.tcl
#  Timing view, LEF and parasitics of one corner
# ==============================================================
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl

set stage  $::env(STAGE)
set corner $::env(CORNER)
set out    $::env(OUT_DIR)

load_stage $stage
if {$stage ne "5_place"} {
    set ::clock_tree_built 1
}
read_mode_sdc

# --------------------------------------------------------------
#  Parasitics
# --------------------------------------------------------------
if {$stage eq "6_final"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/${level}_$corner.spef

    # Timing sees the extracted wires only once they are read back. Without
    # them the view gave the partition's tree 138 ps of insertion delay at
    # the slow corner for about 265 ps in flat timing.
    read_spef $out/${level}_$corner.spef
} else {
    estimate_parasitics -placement
}

if {$stage ne "5_place"} {
    report_clock_slew
}

# --------------------------------------------------------------
#  Views
# --------------------------------------------------------------
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
    write_sdc -map_hpins $out/$level.sdc
}
