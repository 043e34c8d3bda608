# ==============================================================
#  report.tcl
#  Stage figures for the run tables
# ==============================================================

# One line of figures a stage, in ps and um2, for the run table
proc report_stage {stage} {
    global build corners
    set line [list stage $stage]
    foreach corner $corners {
        foreach side {max min} {
            set kind [expr {$side eq "max" ? "setup" : "hold"}]
            lappend line ${kind}_wns_$corner [format %.1f [expr {min(0.0, [worst_slack -$side -corner $corner])}]]
            lappend line ${kind}_tns_$corner [format %.1f [total_negative_slack -$side -corner $corner]]
        }
    }

    set core [[[ord::get_db_block] getCoreArea] area]
    set cells 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$inst getName]]} {
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set scale [expr {1.0 / ($unit * $unit)}]
    lappend line cell_area [format %.0f [expr {$cells * $scale}]]
    lappend line utilization [format %.1f [expr {100.0 * $cells / ($core - $macros)}]]

    puts "figures: $line"
    set channel [open $build/figures.txt a]
    puts $channel $line
    close $channel

    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay max -fields {slew cap fanout} -corner slow
    report_checks -path_delay min -group_path_count 5 -format end
    report_checks -path_delay min -fields {slew cap fanout} -corner fast
}

# Skew, insertion delay and clock-pin slew of every clock at each corner.
# Internal latency counts a partition's own tree at the top.
proc report_clocks {} {
    global corners
    foreach corner $corners {
        report_clock_skew -corner $corner -digits 1 -include_internal_latency
        report_clock_latency -corner $corner -digits 1 -include_internal_latency
    }
    report_clock_slew
}

# Largest slew at a register or macro clock pin, over the loaded corners
proc report_clock_slew {} {
    set worst 0.0
    set where ""
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
    }
    puts [format "clock pin slew: %.1f ps at %s" $worst $where]
}

# Markers in a router violation report
proc count_markers {path} {
    if {![file exists $path]} {
        return 0
    }
    set channel [open $path]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

# Figures that the integration gate reads: unconstrained endpoints and
# unrouted signal nets. Markers go between begin and end lines.
proc report_gate {} {
    puts "gate: check_setup begin"
    check_setup -verbose
    puts "gate: check_setup end"

    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins > 1 && [$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    puts "gate: unrouted $unrouted"
}
