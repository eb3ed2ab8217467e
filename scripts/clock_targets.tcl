# Clock targets across both levels

foreach name {TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF CORNER REPORT_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL inputs: $name is not given"
        exit 1
    }
    if {[string match *_NETLIST $name] || [string match *_SPEF $name]} {
        if {![file readable $::env($name)]} {
            puts "FAIL inputs: $::env($name) cannot be read"
            exit 1
        }
    }
}
set corner $::env(CORNER)
set corner_tag [dict get {slow SS fast FF} $corner]

# Windows, as the specification gives them, unless a test asks for others
set ck_adc_window [expr {[info exists ::env(CK_ADC_WINDOW)] ? $::env(CK_ADC_WINDOW) : {545 645}}]
set divided_window [expr {[info exists ::env(DIVIDED_WINDOW)] ? $::env(DIVIDED_WINDOW) : {664 764}}]
set skew_limit 100
set divider_registers {*u_ck_d?.level*}

# Read the cells, the memories and both netlists
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
puts "clock targets: reading the $corner libraries"
foreach vt {RVT LVT SLVT} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}
puts "clock targets: reading $::env(LANE_NETLIST) and $::env(TOP_NETLIST)"
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tumaco_lin

# Read the parasitics, the lane's once for each instance
set lanes [lsort [lmap cell [get_cells -filter "ref_name == tumaco_lane" *] { get_full_name $cell }]]
if {[llength $lanes] != 4} {
    puts "FAIL inputs: [llength $lanes] lane instances, not 4"
    exit 1
}
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/tumaco_lin_func.sdc

# Define ck_d2 on all five divider buffers
# The top's constraints see only its own divider, as the lanes are blocks there.
set ck_d2_buffers [concat [get_cells *u_ck_d2?u_buffer] [lmap lane $lanes { get_cells $lane/u_ck_d2?u_buffer }]]
create_generated_clock -name ck_d2 -source [get_ports ck_adc] -divide_by 2 \
    [get_pins -of_objects $ck_d2_buffers -filter "direction == output"]
set_clock_uncertainty -setup 56.47 [get_clocks ck_d2]
set_clock_uncertainty -hold 8 [get_clocks ck_d2]
set_propagated_clock [all_clocks]

# Collect each clock's registers, without dividers and memories
# The timer also carries ck_adc through each divider's scan bypass, so registers of a divided clock are
# taken out of ck_adc.
proc registers_of {clock exclude} {
    set others [dict create]
    foreach other $exclude {
        foreach cell [all_registers -clock $other -edge_triggered] { dict set others [get_full_name $cell] 1 }
    }
    set cells {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set name [get_full_name $cell]
        if {[get_property $cell is_macro] || [string match fakeram* [get_property $cell ref_name]]} continue
        if {[string match $::divider_registers $name] || [dict exists $others $name]} continue
        lappend cells $cell
    }
    return $cells
}

proc arrival {cell} {
    set pin [get_pins -of_objects $cell -filter "is_clock"]
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

set report [open $::env(REPORT_FILE) w]
set failures 0
proc result {name passed text} {
    set line [format "%s %s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    puts $line
    puts $::report $line
    if {!$passed} { incr ::failures }
}

# Measure each domain, lane by lane and at the top
set arrivals [dict create]
foreach {clock exclude window} [list ck_adc {ck_d2 ck_d4} $ck_adc_window ck_d2 {} $divided_window ck_d4 {} $divided_window] {
    set cells [registers_of $clock $exclude]
    if {![llength $cells]} {
        result ${clock}_registers 0 "no registers found"
        continue
    }
    set all {}
    set groups [dict create]
    foreach cell $cells {
        set name [get_full_name $cell]
        set time [arrival $cell]
        dict set arrivals $name $time
        lappend all $time
        set group [expr {[regexp {^(u_lane[0-3])/} $name -> lane] ? $lane : "top"}]
        dict lappend groups $group $time
    }
    dict for {group times} $groups {
        set times [lsort -real $times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [lindex $times 0]
        set high [lindex $times end]
        set inside [expr {$low >= [lindex $window 0] && $high <= [lindex $window 1]}]
        # The tree is built to the slow corner, and FF cells are about twice as fast, so the fast
        # insertion stays a listed miss with that cause.
        set cause [expr {$corner eq "fast" && !$inside ? ", a listed miss: the tree is built to the slow corner" : ""}]
        result insertion_${corner}_${clock}_$group $inside [format "%d registers, mean %.1f ps, %.1f to %.1f ps, window %s to %s ps%s" \
            [llength $times] $mean $low $high {*}$window $cause]
    }
    set all [lsort -real $all]
    set skew [expr {[lindex $all end] - [lindex $all 0]}]
    result skew_${corner}_$clock [expr {$skew <= $skew_limit}] [format "%.1f ps over %d registers, limit %d ps" $skew [llength $all] $skew_limit]
}

# Measure every crossing pair between ck_adc and a divided clock, in both directions
# A path into a scan input joins two flops of one chain only in shift mode, where every clock of the
# family is ck_adc, so it is no crossing.
set worst_pair 0.0
set worst_name ""
set pairs 0
foreach {from to} {ck_adc ck_d2 ck_d2 ck_adc ck_adc ck_d4 ck_d4 ck_adc} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1000000 \
            -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        set start [get_property [get_property $path startpoint] full_name]
        set end [get_property [get_property $path endpoint] full_name]
        set start_cell [file dirname $start]
        set end_cell [file dirname $end]
        if {[file tail $end] eq "SI"} continue
        if {![dict exists $arrivals $start_cell] || ![dict exists $arrivals $end_cell]} continue
        incr pairs
        set gap [expr {abs([dict get $arrivals $start_cell] - [dict get $arrivals $end_cell])}]
        if {$gap > $worst_pair} {
            set worst_pair $gap
            set worst_name "$start_cell to $end_cell"
        }
    }
}
if {!$pairs} {
    result crossing_${corner} 0 "no crossing pairs found"
} else {
    result crossing_${corner} [expr {$worst_pair <= $skew_limit}] [format "%d pairs, worst %.1f ps (%s), limit %d ps" \
        $pairs $worst_pair $worst_name $skew_limit]
}

close $report
puts "clock targets at $corner: $failures misses"
exit [expr {$failures > 0}]
