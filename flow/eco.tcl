# ==============================================================
#  eco.tcl
#  Timing ECO on the routed database
# ==============================================================
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl

load_stage 7_route
set ::clock_tree_built 1
read_mode_sdc
set layers [list -signal [dict get $cfg MIN_LAYER]-[dict get $cfg MAX_LAYER]]
if {[dict exists $cfg CLOCK_TRUNK_LAYERS]} {
    lappend layers -clock [dict get $cfg CLOCK_TRUNK_LAYERS]
}
set_routing_layers {*}$layers
set_dont_use [dict get $cfg DONT_USE]

run_hook route_setup

foreach {layer resistance} [dict get $cfg SUPPLY_LAYER_RC] {
    set_layer_rc -layer $layer -resistance $resistance
}

# The extraction rules hold one corner, so every corner reads the same SPEF
foreach corner $corners {
    read_spef -corner $corner $build/7_route.spef
}
report_stage routed

set failing 0
foreach corner $corners {
    if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < 0} {
        set failing 1
    }
}

# The timing repairs run only where a corner misses. On the incremental
# routes of this stage they pad every end under the hold margin again,
# over a thousand buffers at the partition.
set missing $failing

# Where the level asks for it, slew over a limit on the extracted wires
# also calls for a repair. The scan enable is held by case analysis in both
# modes, and the timer skips the slew of a constant net, so the case is
# lifted while slews are counted and repaired. Sign-off read 305 ps against
# 293 ps at two partitions' scan_en pins on the layout of R024.
set slew_misses 0
if {[dict exists $cfg ECO_SLEW_MARGIN]} {
    unset_case_analysis [get_ports scan_en]
    set slew_misses [sta::max_slew_violation_count]
    set_case_analysis 0 [get_ports scan_en]
    puts "eco: $slew_misses pins over their slew limit"
    if {$slew_misses > 0} {
        set failing 1
    }
}

# Register data pins reached from the named input ports take a delay
# buffer whatever the timer reads here, since their hold is timed in a mode
# that this stage does not read
set hold_pins {}
if {[dict exists $cfg ECO_HOLD_FROM]} {
    set ends [get_fanout -flat -endpoints_only -from [get_ports -filter "direction == input" [dict get $cfg ECO_HOLD_FROM]]]
    foreach pin [get_pins -quiet $ends] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            lappend hold_pins $pin
        }
    }
    if {![llength $hold_pins]} {
        error "eco: no register data pin is reached from ports [dict get $cfg ECO_HOLD_FROM]"
    }
    set failing 1
}

# Hold buffers that the routed wires leave without need are taken out, on
# paths under the recovery's setup slack, or everywhere where the level
# asks for the area
set recover_below {}
set recover_all 0
if {[dict exists $cfg ECO_RECOVER_BELOW]} {
    set recover_below [dict get $cfg ECO_RECOVER_BELOW]
    set failing 1
}
if {[dict exists $cfg ECO_RECOVER_AREA]} {
    set recover_all [dict get $cfg ECO_RECOVER_AREA]
}
# Setup that a path through a removed buffer's driver may lose, where the
# buffer's loads gain
set recover_driver_loss 0
if {[dict exists $cfg ECO_RECOVER_DRIVER_LOSS]} {
    set recover_driver_loss [dict get $cfg ECO_RECOVER_DRIVER_LOSS]
}
# Cells that a hold buffer left on such a path may take instead of its own
set recover_swap {}
if {[dict exists $cfg ECO_RECOVER_CELLS]} {
    set recover_swap [dict get $cfg ECO_RECOVER_CELLS]
}

set block [ord::get_db_block]
set setup_margin [dict get $cfg ECO_SETUP_MARGIN]
set hold_margin  [dict get $cfg ECO_HOLD_MARGIN]
set recover_hold $hold_margin
if {[dict exists $cfg ECO_RECOVER_HOLD_MARGIN]} {
    set recover_hold [dict get $cfg ECO_RECOVER_HOLD_MARGIN]
}

# Connections of every net, so that nets whose pins change, move or take
# another cell's shapes can be found
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[[$inst getMaster] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

if {!$failing} {
    puts "eco: timing met at every corner, routed database passed through"
    # A copy keeps the date of its source, which make would take as stale
    foreach kind {odb def spef} {
        file copy -force $build/7_route.$kind $build/6_final.$kind
        file mtime $build/6_final.$kind [clock seconds]
    }
    set route_markers [count_markers $build/7_route_drc.rpt]
} else {
    # ----------------------------------------------------------
    #  Repair on extracted parasitics
    # ----------------------------------------------------------
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set pins_before [net_pins $block]

    remove_fillers
    global_route -start_incremental
    if {$slew_misses > 0} {
        unset_case_analysis [get_ports scan_en]
        repair_design -slew_margin [dict get $cfg ECO_SLEW_MARGIN]
        set_case_analysis 0 [get_ports scan_en]
    }

    # ----------------------------------------------------------
    #  Hold buffers that the routed wires leave without need
    # ----------------------------------------------------------
    # Hold was repaired on estimated wires, and the routed ones leave many
    # paths with hold to spare. A buffer comes out where its loads keep the
    # hold margin, and no path through its loads or its driver, which takes
    # over the buffer's loads, falls under the recovery's setup slack or
    # loses setup below it (a path through the driver may lose the allowed
    # loss). Paths short of setup come first. A buffer that stays on a path
    # under that slack then takes the listed cell that gains the most setup
    # and keeps its loads' hold margin. The tool's own hook tries each
    # change and takes it back where it fails.
    if {$recover_below ne ""} {
        set recovered 0
        run_hook eco_recover
        if {!$recovered} {
            error "eco: hold buffer recovery is asked for, and no hook of the tool carries it out"
        }
    }

    repair_timing -setup -setup_margin $setup_margin
    if {$missing} {
        repair_timing -hold -hold_margin $hold_margin
    }

    # ----------------------------------------------------------
    #  Delay buffers on register data pins behind named ports
    # ----------------------------------------------------------
    set index 0
    foreach pin $hold_pins {
        insert_buffer -buffer_cell [dict get $cfg ECO_HOLD_CELL] -load_pins $pin \
            -buffer_name eco_hold_$index -net_name eco_hold_net_$index
        incr index
    }
    puts "eco: $index delay buffers on register data pins behind ports"

    # ----------------------------------------------------------
    #  Legalize new and resized cells
    # ----------------------------------------------------------
    set locked {}
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set entry [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[dict exists $cells $name] && [dict get $cells $name] eq $entry} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            incr changed
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    puts "eco: $changed new, resized or moved cells"

    # ----------------------------------------------------------
    #  Incremental global and detailed route
    # ----------------------------------------------------------
    set pins_after [net_pins $block]
    set touched 0
    dict for {name pins} $pins_after {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr touched
        }
    }
    puts "eco: $touched nets rerouted"
    global_route -end_incremental -congestion_report_file $build/8_eco_congestion.rpt

    # A pin without an access point (DRT-1231) can stop the router on nets
    # that the ECO did not touch. Their wires are then destroyed and the
    # route is run once more from the guides.
    if {[catch {detailed_route -output_drc $build/8_eco_drc.rpt -verbose 1} message]} {
        puts "eco: detailed route stopped ($message), all signal wires rerouted"
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_route -output_drc $build/8_eco_drc.rpt -verbose 1
    }
    set route_markers [count_markers $build/8_eco_drc.rpt]
    run_hook route_cleanup
    check_antennas -report_file $build/8_eco_antenna.rpt

    # ----------------------------------------------------------
    #  Fill
    # ----------------------------------------------------------
    filler_placement [dict get $cfg FILL_CELLS]
    global_connect
    check_placement -verbose
}
puts "route: $route_markers router violations"

# --------------------------------------------------------------
#  Final database
# --------------------------------------------------------------
write_verilog $build/6_final.v
if {$failing} {
    write_db $build/6_final.odb
    write_def $build/6_final.def
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/6_final.spef
    foreach corner $corners {
        read_spef -corner $corner $build/6_final.spef
    }
}
report_stage eco
report_clocks
report_gate
