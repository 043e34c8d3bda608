# ==============================================================
#  eco_recover.tcl
#  Hold buffer recovery and resizing with laypnr's trials
# ==============================================================
# Each removal is a trial of laypnr's, which end_trial -undo takes back,
# wires and all, where the loads lose the hold margin or a path loses setup
# (through the buffer's driver, beyond the allowed loss)
set candidates {}
foreach inst [get_cells -quiet hold*] {
    set out [get_pins -of_objects $inst -filter "direction == output"]
    set slack [get_property $out slack_max]
    if {$recover_all || $slack < $recover_below} {
        lappend candidates [list $slack [get_full_name $inst]]
    }
}
set removed 0
set kept 0
foreach entry [lsort -real -index 0 $candidates] {
    set inst [get_cells [lindex $entry 1]]
    set out [get_pins -of_objects $inst -filter "direction == output"]
    set net [get_nets -of_objects $out]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads] || [llength [get_ports -quiet -of_objects $net]]} {
        continue
    }
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set setup_floor [expr {min([get_property $out slack_max], $recover_below)}]
    set driver_floor [expr {min([get_property $driver slack_max], $recover_below)}]
    begin_trial
    remove_buffers $inst
    set hold_after [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin slack_min}]]
    set setup_after [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin slack_max}]]
    set driver_after [get_property $driver slack_max]
    if {$hold_after >= $recover_hold && $setup_after >= $setup_floor && $driver_after >= $driver_floor - $recover_driver_loss} {
        end_trial -keep
        incr removed
    } else {
        end_trial -undo
        incr kept
    }
}
puts "eco: [llength $candidates] hold buffers, $removed taken out, $kept kept"

# A hold buffer that stays on a path under the recovery's setup slack takes
# the listed cell that gains the most setup, each a trial of laypnr's, where
# its loads keep the hold margin and its driver loses no setup below it
set swaps {}
foreach inst [get_cells -quiet hold*] {
    set slack [get_property [get_pins -of_objects $inst -filter "direction == output"] slack_max]
    if {[llength $recover_swap] && $slack < $recover_below} {
        lappend swaps [list $slack [get_full_name $inst]]
    }
}
set swapped 0
foreach entry [lsort -real -index 0 $swaps] {
    set name [lindex $entry 1]
    set inst [get_cells $name]
    set out [get_pins -of_objects $inst -filter "direction == output"]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"]
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {![llength $loads] || [llength $driver] != 1} {
        continue
    }
    set before [expr {min([get_property $out slack_max], [get_property $driver slack_max])}]
    set driver_floor [expr {min([get_property $driver slack_max], $recover_below)}]
    set master [get_property [get_lib_cells -of_objects $inst] name]
    set best $master
    set best_slack $before
    foreach cell $recover_swap {
        if {$cell eq $master} {
            continue
        }
        begin_trial
        replace_cell $name $cell
        set hold_after [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin slack_min}]]
        set setup_after [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin slack_max}]]
        set driver_after [get_property $driver slack_max]
        end_trial -undo
        set after [expr {min($setup_after, $driver_after)}]
        if {$hold_after >= $recover_hold && $driver_after >= $driver_floor && $after > $best_slack + 0.1} {
            set best $cell
            set best_slack $after
        }
    }
    if {$best ne $master} {
        replace_cell $name $best
        incr swapped
    }
}
puts "eco: [llength $swaps] hold buffers under [format %.0f $recover_below] ps of setup, $swapped changed to a faster cell"
set recovered 1
