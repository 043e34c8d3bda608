# ==============================================================
#  place.tcl
#  Global placement, stitching and detailed placement
# ==============================================================
source [file dirname [info script]]/common.tcl

load_stage 4_scan
read_mode_sdc
set_routing_layers -signal [dict get $cfg MIN_LAYER]-[dict get $cfg MAX_LAYER]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL*}

# --------------------------------------------------------------
#  Passages between staggered macros
# --------------------------------------------------------------
# Where a north and a south macro stand corner to corner, the wires between
# the two halves of the strip all pass through the gap between the corners,
# and with cells there the router was left with markers it could not clear.
# Global placement keeps the gap free. The blockage is soft because the taps
# in it are fixed, and a partial one fails the placement check on them.
if {[dict exists $cfg PASSAGE_REACH]} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set margin [expr {[dict get $cfg PASSAGE_MARGIN] * $unit}]
    set reach [expr {[dict get $cfg PASSAGE_REACH] * $unit}]
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach north $macros {
        foreach south $macros {
            lassign $north nx1 ny1 nx2 ny2
            lassign $south sx1 sy1 sx2 sy2
            if {$ny1 <= $sy2} {
                continue
            }
            if {$nx2 <= $sx1 && $sx1 - $nx2 <= $reach} {
                set x1 $nx2
                set x2 $sx1
            } elseif {$sx2 <= $nx1 && $nx1 - $sx2 <= $reach} {
                set x1 $sx2
                set x2 $nx1
            } else {
                continue
            }
            set region [lmap value [list [expr {$x1 - $margin}] [expr {$sy2 - $margin}] \
                [expr {$x2 + $margin}] [expr {$ny1 + $margin}]] {expr {double($value) / $unit}}]
            create_blockage -region $region -soft
            puts "place: passage kept free at [format {%.1f %.1f %.1f %.1f} {*}$region]"
        }
    }
}

# --------------------------------------------------------------
#  Global placement and scan
# --------------------------------------------------------------
# -skip_io turns the timing aim off, and the pins stand from the floorplan
set placement_options [list -density [dict get $cfg PLACE_DENSITY]]
if {[dict exists $cfg GPL_TIMING_DRIVEN] && [dict get $cfg GPL_TIMING_DRIVEN]} {
    lappend placement_options -timing_driven
} else {
    lappend placement_options -skip_io
}
global_placement {*}$placement_options
source [file dirname [info script]]/stitch.tcl

# --------------------------------------------------------------
#  Repair and legalization
# --------------------------------------------------------------
# Every switching port meets a buffer of its own, so that the drive and load
# given at the pin see one kit cell and not the logic behind it
buffer_ports -inputs -outputs

# Timing repair takes a port buffer out again where the path is short of
# time (desc_valid after the first sign-off run), so each input still
# reaching logic gets one here, and port buffers are kept
set port_buffer_cell [dict get $cfg PORT_BUFFER_CELL]
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$term getName]
    if {$name in {clk scan_en}} {
        continue
    }
    set loads [$net getITerms]
    set plain [expr {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]}]
    if {!$plain && [llength $loads] > 0} {
        set label [string map [list "\[" _ "\]" _] $name]
        insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell \
            -buffer_name port_in_$label -net_name port_in_net_$label
    }
}
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set_dont_touch [[$iterm getInst] getName]
        }
    }
}

estimate_parasitics -placement
set_max_fanout [dict get $cfg MAX_FANOUT] [current_design]

# The repair passes by nets that carry a constant, and scan_en is held by
# case analysis in both modes, so the case is lifted while the repair runs
# to bring the scan enable tree within the slew limit too
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# --------------------------------------------------------------
#  Reports
# --------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -format end
report_wns
report_tns
report_design_area

write_db $build/5_place.odb
write_def $build/5_place.def
write_verilog $build/5_place.v
