# ==============================================================
#  cts.tcl
#  Clock tree, post-tree timing repair and legalization
# ==============================================================
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl

load_stage 5_place
read_mode_sdc
set_routing_layers -signal [dict get $cfg MIN_LAYER]-[dict get $cfg MAX_LAYER]
set_dont_use [dict get $cfg DONT_USE]
set block [ord::get_db_block]

# --------------------------------------------------------------
#  SRAM clock pins off the tree
# --------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers around them. Their clock pins are taken off
# and joined to the register tree once it is built.
set partition_cell [expr {[dict exists $cfg PARTITION_CELL] ? [dict get $cfg PARTITION_CELL] : ""}]
set sram_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $partition_cell} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin] && [get_property $pin is_clock]} {
            lappend sram_pins $iterm
            $iterm disconnect
        }
    }
}
puts "cts: [llength $sram_pins] SRAM clock pins held off the tree"

# --------------------------------------------------------------
#  Tree
# --------------------------------------------------------------
set cts_options {}
run_hook cts_options
clock_tree_synthesis {*}$cts_options \
    -sink_clustering_size [dict get $cfg CTS_CLUSTER_SIZE] \
    -sink_clustering_max_diameter [dict get $cfg CTS_CLUSTER_SPAN] \
    -apply_ndr [dict get $cfg CTS_NDR]

# --------------------------------------------------------------
#  SRAM clock pins onto the register tree
# --------------------------------------------------------------
# An SRAM clock pin loads a leaf buffer several times as much as a register,
# so each SRAM gets a leaf buffer of its own. It hangs on the net above the
# leaf that clocks the registers nearest to the SRAM, and so arrives with them.
set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            lappend leaves [list [$iterm getNet] {*}[lrange [$iterm getAvgXY] 1 2]]
        }
    }
}

set srams [dict create]
foreach iterm $sram_pins {
    dict lappend srams [$iterm getInst] $iterm
}
set count 0
dict for {inst iterms} $srams {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set nearest ""
    set distance inf
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$gap < $distance} {
            set distance $gap
            set nearest $net
        }
    }
    set leaf_buffer [[$nearest getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set pins {}
    foreach iterm $iterms {
        $iterm connect $parent
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    # The buffer stands back from the SRAM's pin edge. At the row's end beside
    # the macro its rail is fed from one side, and one such buffer dropped
    # 0.39% of the supply against the clock cells' 0.3%.
    set box [$inst getBBox]
    set setback [expr {round([dict get $cfg CTS_SRAM_SETBACK] * 1000)}]
    if {$x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {$x - $setback}]
    } else {
        set x [expr {$x + $setback}]
    }
    set name clkbuf_sram_[incr count]
    insert_buffer -load_pins $pins -buffer_cell [dict get $cfg CTS_SRAM_BUFFER] \
        -buffer_name $name -net_name ${name}_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    puts "cts: [$inst getName] on its own buffer below [$parent getName]"
}

# --------------------------------------------------------------
#  Lockup latch clocks
# --------------------------------------------------------------
# A lockup latch passes a chain into a partition, whose registers are clocked
# through the partition's own tree. On a leaf of the top's tree the latch was
# clocked about 190 ps after the partition's pin, which the half cycle from
# its open phase could not spare. Each latch stands beside the partition that
# it feeds, and hangs on the net above the leaf buffer of that partition's
# clock pin.
if {[dict exists $cfg LOCKUP_CELL]} {
    set clock_nets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition_cell} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[llength $pin] && [get_property $pin is_clock]} {
                lappend clock_nets [list [$inst getBBox] [$iterm getNet]]
            }
        }
    }
    set moved 0
    set latches [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne [dict get $cfg LOCKUP_CELL]} {
            continue
        }
        lassign [$inst getLocation] x y
        set nearest ""
        set distance inf
        foreach entry $clock_nets {
            lassign $entry box net
            set gap [expr {abs($x - [$box xMin]) + max(0, [$box yMin] - $y, $y - [$box yMax])}]
            if {$gap < $distance} {
                set distance $gap
                set nearest $net
            }
        }
        set parent [[[[$nearest getFirstOutput] getInst] findITerm A] getNet]
        set clock [$inst findITerm CLK]
        $clock disconnect
        $clock connect $parent
        dict lappend latches $nearest [list [get_pins "[$inst getName]/CLK"] $x $y]
        incr moved
    }

    # The latches of each partition share a leaf buffer of their own beside
    # them, so that the partition's clock pin keeps its load and its slew.
    set unit [$block getDbUnitsPerMicron]
    set count 0
    dict for {net group} $latches {
        set pins [lmap entry $group {lindex $entry 0}]
        set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group] / double($unit)}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group] / double($unit)}]
        set name clkbuf_lockup_[incr count]
        insert_buffer -load_pins $pins -buffer_cell [dict get $cfg CTS_LEAF_BUFFER] \
            -buffer_name $name -net_name ${name}_net -location [list $x $y]
    }
    puts "cts: $moved lockup latches clocked beside their partitions through $count buffers"
}

# --------------------------------------------------------------
#  Clocks left without a tree
# --------------------------------------------------------------
# The builder can leave a small clock behind a gate or a port unbuffered, and
# sign-off wants a tree on every clock. Such a net gets one buffer.
foreach net [$block getNets] {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            incr sinks
        }
    }
    if {!$sinks} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set cell [get_lib_cells -quiet */[[[$driver getInst] getMaster] getName]]
        if {[get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter]} {
            continue
        }
    }
    set name [$net getName]
    insert_buffer -net $name -buffer_cell [dict get $cfg CTS_LEAF_BUFFER] \
        -buffer_name clkbuf_bare -net_name ${name}_tree
    puts "cts: buffer added on bare clock net $name ($sinks sinks)"
}

# --------------------------------------------------------------
#  Port budgets after the tree
# --------------------------------------------------------------
set ::clock_tree_built 1
read_mode_sdc
estimate_parasitics -placement
report_stage cts_built
report_clocks

# --------------------------------------------------------------
#  Repair and legalization
# --------------------------------------------------------------
repair_timing -setup -setup_margin [dict get $cfg SETUP_MARGIN]
repair_timing -hold -hold_margin [dict get $cfg HOLD_MARGIN]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_clocks

write_db $build/6_cts.odb
write_def $build/6_cts.def
