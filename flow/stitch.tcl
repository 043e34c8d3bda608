# ==============================================================
#  stitch.tcl
#  Scan chains by location and the scan enable tree
# ==============================================================
# Sourced by place.tcl after the first global placement.

set block   [ord::get_db_block]
set db      [ord::get_db]
set chains  [dict get $cfg SCAN_CHAINS]
set fanout  [dict get $cfg SCAN_ENABLE_FANOUT]
set buffer  [$db findMaster BUFx4_ASAP7_75t_R]

proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {block port} {
    set term [$block findBTerm $port]
    if {$term eq "NULL"} {
        error "no port $port"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $term connect $net
    }
    return $net
}

# A net left with no reader loses its driver when that is a tie or a buffer,
# and so on up the buffer chain. The RTL ties the scan outputs low through
# port buffers, which would otherwise stay on nets named like the ports.
proc remove_dead_drivers {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        set drivers [$net getITerms]
        if {[llength $drivers] != 1} {
            odb::dbNet_destroy $net
            return
        }
        set inst [[lindex $drivers 0] getInst]
        set master [[$inst getMaster] getName]
        set next "NULL"
        if {[string match BUF* $master]} {
            set next [[$inst findITerm A] getNet]
        } elseif {![string match TIE* $master]} {
            return
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# An input that the RTL tied off is freed
proc free_input {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $iterm disconnect
    remove_dead_drivers $net
}

proc free_output_port {block port} {
    set term [$block findBTerm $port]
    set net [$term getNet]
    if {$net ne "NULL"} {
        $term disconnect
        remove_dead_drivers $net
    }
    return $term
}

# --------------------------------------------------------------
#  Flops in chain order
# --------------------------------------------------------------
# Flops are cut into bands of equal count from south to north. Each chain
# runs east along the upper half of its band and back west along the lower
# half, so that both of its ends lie near the scan pins on the west edge.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[$inst getLocation]]
    }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set half [expr {[llength $band] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 1 [lrange $band $half end]]
    dict set order $chain [lmap entry [concat $upper $lower] {lindex $entry 0}]
}

# --------------------------------------------------------------
#  Stitching
# --------------------------------------------------------------
set record [open $build/scan_chains.txt w]
puts $record "# chain element instance: shift order from scan_in to scan_out"
puts $record "# flop elements invert (SDFH drives QN), lockup latches and partitions are listed as passed"

proc link_to {iterm net} {
    free_input $iterm
    $iterm connect $net
}

set partitions {}
if {[dict exists $cfg PARTITION_CELL]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq [dict get $cfg PARTITION_CELL]} {
            lappend partitions $inst
        }
    }
    set partitions [lsort -command {apply {{a b} {
        expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}
    }}} $partitions]
}
set lockup [expr {[dict exists $cfg LOCKUP_CELL] ? [$db findMaster [dict get $cfg LOCKUP_CELL]] : "NULL"}]
set scan_gate [expr {[dict exists $cfg SCAN_GATE_CELL] ? [$db findMaster [dict get $cfg SCAN_GATE_CELL]] : "NULL"}]
set enable_port_net [port_net $block scan_en]
set clock_net [port_net $block clk]

for {set chain 0} {$chain < $chains} {incr chain} {
    set net [port_net $block "scan_in\[$chain\]"]
    set inversions 0
    set length 0
    foreach flop [dict get $order $chain] {
        link_to [$flop findITerm SI] $net
        set net [output_net $block [$flop findITerm QN] "scan_chain_${chain}_$length"]
        puts $record "$chain flop [$flop getName]"
        incr inversions
        incr length
    }

    # Each partition's chain of the same index follows, behind a lockup latch
    # that holds the bit through the high phase across the level boundary.
    set crossing 0
    foreach partition $partitions {
        set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$crossing"]
        incr crossing
        [$latch findITerm CLK] connect $clock_net
        [$latch findITerm D] connect $net
        set net [odb::dbNet_create $block "[$latch getName]_q"]
        [$latch findITerm Q] connect $net
        set pin [$partition findITerm "scan_in\[$chain\]"]
        lassign [centre $pin] x y
        $latch setLocation [expr {$x - 2000}] $y
        $latch setPlacementStatus PLACED

        # The chain enters the partition through a gate that scan_en opens, so
        # in functional mode the partition's scan input stays at 0 as the RTL
        # ties it, and the chain's toggling stays out of the partition
        set gate [odb::dbInst_create $block $scan_gate "scan_gate_${chain}_[expr {$crossing - 1}]"]
        [$gate findITerm A] connect $net
        [$gate findITerm B] connect $enable_port_net
        set net [odb::dbNet_create $block "[$gate getName]_y"]
        [$gate findITerm Y] connect $net
        $gate setLocation [expr {$x - 1000}] $y
        $gate setPlacementStatus PLACED
        link_to $pin $net
        puts $record "$chain lockup [$latch getName]"
        puts $record "$chain partition [$partition getName] chain $chain"
        set net [output_net $block [$partition findITerm "scan_out\[$chain\]"] "[$partition getName]_scan_out_$chain"]
    }

    set out [free_output_port $block "scan_out\[$chain\]"]
    $out connect $net
    puts $record "$chain end scan_out\[$chain\] flops $length inversions $inversions"
}
close $record

# --------------------------------------------------------------
#  Scan enable tree
# --------------------------------------------------------------
# Sinks are split in halves along the longer side until a group fits one
# buffer, and the buffers are grouped the same way up to the port.
proc split_groups {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_groups [lrange $sorted $half end] $limit]
}

set enable_net [port_net $block scan_en]
set sinks {}
foreach iterm [$enable_net getITerms] {
    lappend sinks [list $iterm {*}[centre $iterm]]
}
set stage 0
while {[llength $sinks] > $fanout} {
    set drivers {}
    foreach group [split_groups $sinks $fanout] {
        set name "scan_en_tree_${stage}_[llength $drivers]"
        set cell [odb::dbInst_create $block $buffer $name]
        set net [odb::dbNet_create $block "${name}_y"]
        [$cell findITerm Y] connect $net
        set xs [lmap sink $group {lindex $sink 1}]
        set ys [lmap sink $group {lindex $sink 2}]
        set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $group]}]
        set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $group]}]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$cell findITerm A] connect $enable_net
        lappend drivers [list [$cell findITerm A] $x $y]
    }
    set sinks $drivers
    incr stage
}
puts "stitch: $chains chains over $total flops, scan_en tree of $stage levels"
