# Clock path shares of cell and wire delay

foreach name {LEVEL DB CORNER REPORT_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL inputs: $name is not given"
        exit 1
    }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Read the corner's cells, the memories and the lane's view at the top
puts "clock shares: reading the $corner libraries"
foreach vt {RVT LVT SLVT} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}
if {$level eq "tumaco_lin"} {
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
        read_liberty $lib_dir/$macro.lib
    }
    read_liberty $::env(LANE_VIEWS)/tumaco_lane_$corner.lib
}

# Read the layout and its wires, extracted or estimated
puts "clock shares: reading $::env(DB)"
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set wires "extracted, $::env(SPEF)"
} else {
    source $platform_dir/setRC.tcl
    set clock_layer [expr {[info exists ::env(CLOCK_WIRE_LAYER)] ? $::env(CLOCK_WIRE_LAYER) : "M5"}]
    set_wire_rc -clock -layer $clock_layer
    estimate_parasitics -placement
    set wires "estimated from placement, clock wires as $clock_layer"
}
set_propagated_clock [all_clocks]

# Return a pin's arrival of one edge, midway between early and late, in ps
proc edge_arrival {pin edge} {
    expr {([get_property $pin arrival_max_$edge] + [get_property $pin arrival_min_$edge]) / 2.0}
}

proc edge_slew {pin edge} {
    get_property $pin slew_max_$edge
}

# Return the clock path to a pin as stages of {cell input output cell_ps wire_ps}, root first
# Each step goes back from a load to the driver of its net, then through the driver's cell to the input
# that carries the clock: the clock pin of a register or gate, the one input of a buffer, or else the
# latest input, which at the divider's mux is the divided side. Inverters flip the edge.
proc clock_path {sink} {
    set stages {}
    set pin [get_pins $sink]
    set edge rise
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            set port [get_full_name [get_ports -of_objects $net]]
            set wire [expr {[edge_arrival $pin $edge] - $::port_drive}]
            set stages [linsert $stages 0 [list drive {} $port $::port_drive $wire]]
            return $stages
        }
        set wire [expr {[edge_arrival $pin $edge] - [edge_arrival $driver $edge]}]
        set cell [get_cells -of_objects $driver]
        set ref [get_property $cell ref_name]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        set clock_inputs [get_pins -quiet -of_objects $cell -filter "is_clock"]
        set in_edge [expr {[string match *INV* $ref] ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
        if {[llength $clock_inputs] && ![string match ICG* $ref]} {
            set in_edge rise
        }
        if {[llength $clock_inputs]} {
            set input [lindex $clock_inputs 0]
        } elseif {[llength $inputs] == 1} {
            set input $inputs
        } else {
            set input ""
            set latest -1e9
            foreach candidate $inputs {
                set time [get_property $candidate arrival_max_$in_edge]
                if {[string is double -strict $time] && abs($time) < 1e6 && $time > $latest} {
                    set latest $time
                    set input $candidate
                }
            }
        }
        set delay [expr {[edge_arrival $driver $edge] - [edge_arrival $input $in_edge]}]
        set stages [linsert $stages 0 [list $ref [get_full_name $input] [get_full_name $driver] $delay $wire]]
        set pin $input
        set edge $in_edge
    }
    error "clock path to $sink deeper than 64 stages"
}

# Read the delay of the clock port's driving cell off a clock path
# The timer gives the port itself no arrival and counts the driving cell into the wire to the first
# load, so the cell's own delay is taken from the path report, midway between early and late.
proc port_drive_delay {} {
    set launch [lindex [all_registers -clock ck_adc -edge_triggered] 0]
    set delays {}
    foreach kind {max min} {
        sta::redirect_string_begin
        report_checks -path_delay $kind -from $launch -format full_clock_expanded
        set text [sta::redirect_string_end]
        if {![regexp -line {^\s+(\S+)\s+\S+ \^ ck_adc \(in\)} $text -> delay]} {
            error "no ck_adc port line in the clock path of [get_full_name $launch]"
        }
        lappend delays $delay
    }
    expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}
}

set report [open $::env(REPORT_FILE) w]
proc say {line} {
    puts $line
    puts $::report $line
}
say "# clock shares, $level at $corner_tag, $::env(DB), wires $wires"

# Sum the cell and wire delay over a group of sinks and print the path of its median sink
proc group_shares {group sinks} {
    set rows {}
    set max_slew 0.0
    foreach sink $sinks {
        set stages [clock_path $sink]
        set cells 0.0
        set wires 0.0
        foreach stage $stages {
            set cells [expr {$cells + [lindex $stage 3]}]
            set wires [expr {$wires + [lindex $stage 4]}]
        }
        set arrival [edge_arrival [get_pins $sink] rise]
        if {abs($cells + $wires - $arrival) > 0.5} {
            say [format "FAIL %s: stages sum to %.1f ps, arrival %.1f ps" $sink [expr {$cells + $wires}] $arrival]
            incr ::failures
        }
        set slew [expr {max([edge_slew [get_pins $sink] rise], [edge_slew [get_pins $sink] fall])}]
        set max_slew [expr {max($max_slew, $slew)}]
        lappend rows [list $arrival $cells $wires [expr {[llength $stages] - 1}] $sink $stages]
    }
    set count [llength $rows]
    set rows [lsort -real -index 0 $rows]
    set sum_arrival 0.0
    set sum_cells 0.0
    set sum_wires 0.0
    set sum_depth 0
    foreach row $rows {
        lassign $row arrival cells wires depth
        set sum_arrival [expr {$sum_arrival + $arrival}]
        set sum_cells [expr {$sum_cells + $cells}]
        set sum_wires [expr {$sum_wires + $wires}]
        incr sum_depth $depth
    }
    say [format "group %s sinks %d mean_ps %.1f min_ps %.1f max_ps %.1f cell_ps %.1f wire_ps %.1f wire_share %.3f stages %.1f max_slew_ps %.1f" \
        $group $count [expr {$sum_arrival / $count}] [lindex $rows 0 0] [lindex $rows end 0] \
        [expr {$sum_cells / $count}] [expr {$sum_wires / $count}] [expr {$sum_wires / $sum_arrival}] \
        [expr {double($sum_depth) / $count}] $max_slew]
    set median [lindex $rows [expr {$count / 2}]]
    say "path $group median sink [lindex $median 4]"
    foreach stage [lindex $median 5] {
        lassign $stage ref input output delay wire
        say [format "stage %-22s %-48s cell_ps %6.1f wire_ps %6.1f" $ref $output $delay $wire]
    }
}

set failures 0
set port_drive [port_drive_delay]
say [format "port_drive_ps %.1f" $port_drive]
if {$level eq "tumaco_lane"} {
    # Split the lane's registers as the clock tree stage does
    set divider_registers {u_ck_d2.level*}
    set divided [dict create]
    foreach cell [all_registers -clock ck_d2 -edge_triggered] { dict set divided [get_full_name $cell] 1 }
    set main {}
    set late {}
    set ck_d2 {}
    foreach cell [all_registers -clock ck_adc -edge_triggered] {
        set name [get_full_name $cell]
        if {[string match $divider_registers $name] || [dict exists $divided $name]} continue
        set pin [get_full_name [get_pins -of_objects $cell -filter "is_clock"]]
        set path [clock_path $pin]
        if {[lsearch -glob [lmap stage $path { lindex $stage 2 }] {late_*}] >= 0} { lappend late $pin } else { lappend main $pin }
    }
    foreach cell [all_registers -clock ck_d2 -edge_triggered] {
        if {[string match $divider_registers [get_full_name $cell]]} continue
        lappend ck_d2 [get_full_name [get_pins -of_objects $cell -filter "is_clock"]]
    }
    group_shares ck_adc_main $main
    group_shares ck_adc_late $late
    group_shares ck_adc_all [concat $main $late]
    group_shares ck_d2 $ck_d2
    set all [lsort -real [lmap pin [concat $main $late $ck_d2] { edge_arrival [get_pins $pin] rise }]]
    say [format "span ck_adc_and_ck_d2 %.1f ps" [expr {[lindex $all end] - [lindex $all 0]}]]

    # Clock pin slew over every clock pin, gates and the divider included
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
        set slew [expr {max([edge_slew $pin rise], [edge_slew $pin fall])}]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    say [format "clock_pin_slew max_ps %.1f at %s" $worst $worst_pin]
} else {
    # The top's trunk from the port to each lane's clock pin
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
        group_shares trunk_$lane [list $lane/ck_adc]
    }
}
close $report
puts "clock shares at $corner_tag: $failures failures"
exit [expr {$failures > 0}]
