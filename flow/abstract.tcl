# ==============================================================
#  abstract.tcl
#  Partition LEF and timing view of one corner
# ==============================================================
source [file dirname [info script]]/common.tcl

load_stage 5_place
read_mode_sdc
estimate_parasitics -placement

set out $::env(OUT_DIR)
set corner $::env(CORNER)
write_timing_model -library_name merge_engine_$corner $out/merge_engine_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/merge_engine.lef
}
