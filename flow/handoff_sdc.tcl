# ==============================================================
#  handoff_sdc.tcl
#  Port slack of one mode and corner on the final layout
# ==============================================================
source [file dirname [info script]]/common.tcl

set corner $::env(CORNER)
set mode   $::env(MODE)

load_stage 6_final
read_spef $::env(SPEF)

# Timed with on-chip variation, as the sign-off command times, but without
# the removal of the common clock path's pessimism. The port delays count
# from a reference register's clock pin, and that removal credits a path
# with the clock path it shares with that register, so it depends on which
# register was chosen and not only on its arrival. The procedure that
# chooses it outside the command measures the arrivals its own way and can
# take another register of the same arrival than the sign-off run did: on
# the top of R022 one on the same leaf buffer as the flop of one output
# port, which gave that port 12.4 ps more credit. Without the removal a
# port's slack depends on the reference's arrival only, which is what the
# two SDCs must agree on.
set_operating_conditions -analysis_type on_chip_variation
set ::sta_crpr_enabled 0
set ::clock_tree_built 1
read_sdc $::env(SDC)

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
            puts $slacks [format "slack %s %s %s %s %.4f" $side $kind $start $end [get_property $path slack]]
            incr count
        }
    }
}
puts $slacks "paths $count"
close $slacks
puts "handoff: $level $mode $corner, $count port paths"
