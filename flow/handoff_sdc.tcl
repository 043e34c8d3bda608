# ==============================================================
#  handoff_sdc.tcl
#  Port slack of one mode and corner on the final layout
# ==============================================================
source [file dirname [info script]]/common.tcl

set corner $::env(CORNER)
set mode   $::env(MODE)

load_stage 6_final
read_spef $::env(SPEF)

# Timed with on-chip variation, as the sign-off command times. Both sessions
# of a pair read the same references, so the removal of common clock path
# pessimism would credit their paths alike, and it is left off to compare
# the constraints alone.
set_operating_conditions -analysis_type on_chip_variation
set ::sta_crpr_enabled 0
set ::clock_tree_built 1

# The sign-off run writes its constraints in ns, the project's are in ps
set sdc_time_unit [expr {[info exists ::env(SDC_TIME_UNIT)] ? $::env(SDC_TIME_UNIT) : "ps"}]
set_cmd_units -time $sdc_time_unit
read_sdc $::env(SDC)
set_cmd_units -time ps

# The timer's own copy of the constraints, with every reference resolved,
# from which the comparison reads the register chosen for each clock
write_sdc -digits 6 $::env(SLACK_OUT).sdc

# --------------------------------------------------------------
#  Port slack
# --------------------------------------------------------------
# Worst path of every endpoint reached from an input, and of every output
set slacks [open $::env(SLACK_OUT) w]
puts $slacks "level $level"
puts $slacks "mode $mode"
puts $slacks "corner $corner"
set count 0
foreach side {max min} {
    foreach {kind ends} [list from [all_inputs -no_clocks] to [all_outputs]] {
        if {$kind eq "from"} {
            set paths [find_timing_paths -path_delay $side -from $ends -group_path_count 1000000 -endpoint_path_count 1]
        } else {
            set paths [find_timing_paths -path_delay $side -to $ends -group_path_count 1000000 -endpoint_path_count 1]
        }
        foreach path $paths {
            set start [get_full_name [get_property $path startpoint]]
            set end   [get_full_name [get_property $path endpoint]]
            puts $slacks [format "slack %s %s %s %s %.5f" $side $kind $start $end [get_property $path slack]]
            incr count
        }
    }
}
puts $slacks "paths $count"
close $slacks
puts "handoff: $level $mode $corner, $count port paths"
