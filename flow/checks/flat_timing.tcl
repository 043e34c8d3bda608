# ==============================================================
#  flat_timing.tcl
#  Flat timing of both levels, one mode and corner
# ==============================================================
set platform  $::env(PLATFORM_DIR)
set mode      $::env(MODE)
set corner    $::env(CORNER)
set out       $::env(OUT_DIR)

set_thread_count $::env(THREADS)

# --------------------------------------------------------------
#  Views
# --------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
foreach lib [concat $::env(CELL_LIBS) $::env(SRAM_LIBS)] {
    read_liberty $lib
}

# --------------------------------------------------------------
#  Netlists and parasitics
# --------------------------------------------------------------
set partition $::env(PARTITION_NETLIST)
set top       $::env(TOP_NETLIST)

# Partition copies by their instances in the top's netlist
set partitions {}
set channel [open $top]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*merge_engine\s+(\S+)\s*\(} $line -> name]} {
        lappend partitions $name
    }
}
close $channel
if {![llength $partitions]} {
    puts "flat: no partition instance in $top"
    exit 1
}

read_verilog $partition
read_verilog $top
link_design -hier merge_top

foreach name $partitions {
    read_spef -path $name $::env(PARTITION_SPEF)
}
read_spef $::env(TOP_SPEF)

# --------------------------------------------------------------
#  Constraints
# --------------------------------------------------------------
# The port budgets count from the built tree, so the tree is declared built
# before the top's SDC is read.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The partition's SDC gives its typical-only SRAM views twice the cells'
# derate. The top's SDC sees the partitions as blocks, so the flat session
# adds that derate here.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# --------------------------------------------------------------
#  Parasitics check
# --------------------------------------------------------------
# A driver whose net has no load gets no parasitics from extraction (unused
# adder outputs, leaf buffers left without sinks), so only loaded ones count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set unloaded 0
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    puts "flat: parasitic annotation report unread"
    exit 1
}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        puts "flat: unannotated driver $name not found"
        incr unannotated
        continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads]} {
        incr unannotated
    } else {
        incr unloaded
    }
}

# --------------------------------------------------------------
#  Slack
# --------------------------------------------------------------
set figures [open $out/${mode}_$corner.figures w]
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures "partitions [llength $partitions]"
puts $figures [format "setup_wns %.2f" [worst_slack -max]]
puts $figures [format "setup_tns %.2f" [total_negative_slack -max]]
puts $figures [format "hold_wns %.2f" [worst_slack -min]]
puts $figures [format "hold_tns %.2f" [total_negative_slack -min]]
puts $figures "endpoints [llength [all_registers -data_pins]]"

# Register-to-register slack apart from the ports, whose budgets count from
# the mean clock arrival over every register that the session sees
foreach {side name} {max setup min hold} {
    set slacks {}
    foreach path [find_timing_paths -path_delay $side -from [all_registers] -to [all_registers] -group_path_count 1] {
        lappend slacks [get_property $path slack]
    }
    if {![llength $slacks]} {
        puts "flat: no register-to-register $name path found"
        exit 1
    }
    puts $figures [format "${name}_wns_registers %.2f" [tcl::mathfunc::min {*}$slacks]]
}
puts $figures "unannotated $unannotated"
puts $figures "unannotated_unloaded $unloaded"
close $figures

puts $annotation
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}

# Worst skew between registers that share a path, for the log
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# --------------------------------------------------------------
#  Clock arrivals
# --------------------------------------------------------------
# Late arrival of the rising clock edge at every flop and latch clock pin.
# SRAMs and clock gates are no register sinks of the tree and are left out.
set arrivals [open $out/${mode}_$corner.arrivals w]
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property [$pin instance] ref_name]
        if {[string match fake* $cell] || [string match ICG* $cell]} {
            continue
        }
        puts $arrivals "[get_name $clock] [get_full_name $pin] $cell [get_property $pin arrival_max_rise]"
    }
}
close $arrivals
puts "flat: $mode $corner written to $out"
