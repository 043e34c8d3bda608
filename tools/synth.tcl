# ==============================================================
#  synth.tcl
#  Synthesis of one level to a flat netlist
# ==============================================================
# Run as: gatesyn tools/synth.tcl, with the words and env of tools.mk

# --------------------------------------------------------------
#  Inputs
# --------------------------------------------------------------
set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT)
set rtl_files $::env(SYNTH_FILES)
set sdc_file  $::env(SYNTH_SDC)

set_thread_count $::env(THREADS)

# Slow-corner cells, all three Vt, then the macros, since the first file sets the time unit
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# Plain flops must map to DFFHQN, which has a scan twin (SDFH); DFFHQx4 has none.
# Latches and negative-edge flops stay out for the same reason.
set_dont_use $::env(SYNTH_DONT_USE)

# --------------------------------------------------------------
#  Design
# --------------------------------------------------------------
foreach module $::env(SYNTH_BLACKBOX) {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$rtl_files

# Registers pair by name with the RTL, so that the sign-off RTL check can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A count run keeps every module, so that its statistics give cells by unit
set count_run [expr {[info exists ::env(SYNTH_COUNT)] && $::env(SYNTH_COUNT)}]
if {$count_run} {
    set_keep_hierarchy -all
}

link_design $top

read_sdc -read_dir /opt/signoff $sdc_file

# --------------------------------------------------------------
#  Build and reports
# --------------------------------------------------------------
file mkdir $out_dir
if {$count_run} {
    synthesize -effort low
    report_cell_usage
} else {
    # The stages guide the equivalence check and leave the netlist as it is
    synthesize -effort medium -stages $out_dir/1_synth.stages
    write_netlist -flat $out_dir/1_synth.v

    report_results
    report_checks -path_count 5
    report_wns
    report_tns
    report_cell_usage -flat
    report_design_area
}
