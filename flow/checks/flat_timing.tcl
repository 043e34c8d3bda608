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
# Paths between registers only. The ports are judged by the sign-off
# command's port budgets, which count from the mean clock arrival of the
# top's own registers; flat, that mean takes in every partition register.
set figures [open $out/${mode}_$corner.figures w]
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures "partitions [llength $partitions]"
puts $figures "endpoints [llength [all_registers -data_pins]]"

# Flops and SRAM pins apart from the scan lockup latches, which borrow
set macros [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"]
set macro_pins [get_pins -quiet -of_objects $macros -filter "direction == input"]
set flop_ends [concat [all_registers -edge_triggered -data_pins] $macro_pins]
set latch_ends [all_registers -level_sensitive -data_pins]
if {![llength $latch_ends]} {
    puts "flat: no lockup latch found"
    exit 1
}
foreach {side name} {max setup min hold} {
    set slacks {}
    foreach path [find_timing_paths -path_delay $side -from [all_registers] -to $flop_ends -group_path_count 1] {
        lappend slacks [get_property $path slack]
    }
    if {![llength $slacks]} {
        puts "flat: no $name path between registers found"
        exit 1
    }
    puts $figures [format "${name}_wns_flops %.2f" [tcl::mathfunc::min {*}$slacks]]
}
set slacks {}
foreach path [find_timing_paths -path_delay min -from [all_registers] -to $latch_ends -group_path_count 1] {
    lappend slacks [get_property $path slack]
}
if {![llength $slacks]} {
    puts "flat: no hold path to a lockup latch found"
    exit 1
}
puts $figures [format "hold_wns_latches %.2f" [tcl::mathfunc::min {*}$slacks]]

# Every lockup latch: its setup slack, the time that it borrows, and the
# margin left to its closing edge
set worst_borrow -1
set worst_margin 1e9
foreach pin $latch_ends {
    set path [find_timing_paths -path_delay max -from [all_registers] -to $pin]
    if {![llength $path]} {
        continue
    }
    with_output_to_variable report {report_checks -path_delay max -from [all_registers] -to $pin -digits 2}
    set borrow 0.0
    set limit ""
    regexp {([-0-9.]+)\s+[-0-9.]+\s+time borrowed from endpoint} $report -> borrow
    regexp {max time borrow\s+([-0-9.]+)} $report -> limit
    if {$limit eq "" && $borrow > 0} {
        puts "flat: no borrow limit read for [get_full_name $pin]"
        exit 1
    }
    set name [get_full_name $pin]
    set slack [get_property [lindex $path 0] slack]
    puts $figures [format "latch %s %.2f %.2f %s" $name $slack $borrow [expr {$limit eq "" ? "-" : $limit}]]
    if {$borrow > $worst_borrow} {
        set worst_borrow $borrow
        set worst_latch $name
    }
    if {$limit ne "" && $limit - $borrow < $worst_margin} {
        set worst_margin [expr {$limit - $borrow}]
    }
}
if {$worst_borrow < 0} {
    puts "flat: no setup path to a lockup latch found"
    exit 1
}
puts $figures [format "latch_borrow_max %.2f %s" $worst_borrow $worst_latch]
puts $figures [format "latch_borrow_margin %.2f" [expr {$worst_margin == 1e9 ? 0.0 : $worst_margin}]]

# What the latches pass on in this mode
set slacks {}
foreach path [find_timing_paths -path_delay max -from [all_registers -level_sensitive] -group_path_count 1] {
    lappend slacks [get_property $path slack]
}
if {[llength $slacks]} {
    puts $figures [format "latch_out_setup_wns %.2f" [tcl::mathfunc::min {*}$slacks]]
} else {
    puts $figures "latch_out_setup_wns untimed"
}
puts $figures "unannotated $unannotated"
puts $figures "unannotated_unloaded $unloaded"
close $figures

puts $annotation
report_checks -path_delay max -from [all_registers] -to $flop_ends -group_path_count 5 -format end
report_checks -path_delay min -from [all_registers] -group_path_count 5 -format end
report_checks -path_delay max -from [all_registers] -to $flop_ends -fields {slew cap fanout}
report_checks -path_delay max -from [all_registers] -to $worst_latch -fields {slew cap fanout}
report_checks -path_delay min -from [all_registers] -fields {slew cap fanout}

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
