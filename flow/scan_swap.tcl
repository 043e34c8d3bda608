# ==============================================================
#  scan_swap.tcl
#  Every plain flop becomes its scan twin
# ==============================================================
source [file dirname [info script]]/common.tcl

load_stage 3_pdn
set db    [ord::get_db]
set block [ord::get_db_block]

# --------------------------------------------------------------
#  Scan enable net
# --------------------------------------------------------------
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "no scan_en port on $level"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# --------------------------------------------------------------
#  Flops and clock gates
# --------------------------------------------------------------
# SDFH has only QN, as DFFHQN has, so the functional netlist keeps its
# polarity and the chains invert at every flop. The twin has two more pins,
# which swapMaster refuses, so each flop is made anew under its own name.
proc replace_flop {block inst twin enable_net} {
    set name [$inst getName]
    set links {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend links [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $links {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
}

set loops [dict get $cfg LOOP_REGISTERS]
set swapped 0
set raised 0
set gates 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell -> drive vt]} {
        if {$vt eq "R"} {
            foreach pattern $loops {
                if {[string match $pattern [$inst getName]]} {
                    set vt L
                    incr raised
                    break
                }
            }
        }
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            error "no scan twin for $cell"
        }
        replace_flop $block $inst $twin $enable_net
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $cell]} {
        error "[$inst getName]: $cell has no scan twin"
    } elseif {[regexp {^ICGx} $cell]} {
        set test [$inst findITerm SE]
        if {[$test getNet] eq "NULL"} {
            $test connect $enable_net
        }
        incr gates
    }
}
puts "scan: $swapped flops swapped, $raised loop registers raised to LVT, $gates clock gates on scan_en"

write_db $build/4_scan.odb
