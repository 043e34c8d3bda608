# ==============================================================
#  eco_recover.tcl
#  Hold buffer recovery with laypnr's trials
# ==============================================================
# Each removal is a trial of laypnr's, which end_trial -undo takes back,
# wires and all, where the loads lose the hold margin or a path loses setup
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
    if {$hold_after >= $recover_hold && $setup_after >= $setup_floor && $driver_after >= $driver_floor} {
        end_trial -keep
        incr removed
    } else {
        end_trial -undo
        incr kept
    }
}
puts "eco: [llength $candidates] hold buffers, $removed taken out, $kept kept"
set recovered 1
