# Scan flop swap

source [file dirname [info script]]/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Find or make the scan enable net
set enable_port [$block findBTerm $scan_enable_port]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable_net
}

# Swap every flop for its scan twin, but for synchronizer first stages
# The twin has the same pins plus SE and SI, so swapMaster refuses it: the cell is made anew under its old name.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
    set skip 0
    foreach pattern $synchronizer_first_stages {
        if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} {
        lappend kept $name
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    if {$group ne "NULL"} { $group addInst $scan_inst }
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}
global_connect

# Put the clock gates' test enables on scan enable
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $enable_net} {
        $test_enable disconnect
        $test_enable connect $enable_net
    }
    incr gates
}

set report [open $result_dir/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "clock_gates $gates"
puts $report "unscanned [llength $kept]"
foreach name $kept { puts $report "unscanned $name" }
close $report
puts "scan swap: $swapped flops swapped, [llength $kept] synchronizer first stages kept, $gates clock gates"

save_stage scan_swap
