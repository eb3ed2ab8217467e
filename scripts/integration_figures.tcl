# Integration figures from the layout and the timer

foreach name {SESSION OUTPUT_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL inputs: $name is not given"
        exit 1
    }
}
set session $::env(SESSION)
set output [open $::env(OUTPUT_FILE).partial w]

proc need_file {name} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL inputs: $name ([expr {[info exists ::env($name)] ? $::env($name) : {not given}}]) cannot be read"
        exit 1
    }
    return $::env($name)
}

# Write the die, the blocks and every port shape of the final top
# Coordinates stay in database units, so the figures script rounds them once.
proc layout_session {} {
    set database [need_file TOP_DB]
    puts "integration figures: reading $database"
    read_db $database
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        puts "FAIL inputs: $database holds no design"
        exit 1
    }
    puts $::output "units [$block getDbUnitsPerMicron]"
    puts $::output "design [$block getName]"
    set die [$block getDieArea]
    puts $::output "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
    set core [$block getCoreArea]
    puts $::output "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

    # List the lanes and the memories
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        lassign [$inst getOrigin] x y
        puts $::output [format "block %s %s %s %d %d %d %d %d %d" [$inst getName] [$master getName] [$inst getOrient] \
            $x $y [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # List the port shapes, supplies included
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $::output [format "pin %s %s %s %s %d %d %d %d" [$bterm getName] [$bterm getSigType] [$bterm getIoType] \
                    [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# Measure the clock arrival at every register, flat, at one corner
# The session loads as scripts/clock_targets.tcl does, and takes each register's arrival as the mean of
# the early and late arrival at its clock pin, SRAMs and divider registers left out.
proc clock_session {} {
    foreach name {TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF} { need_file $name }
    set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
    if {![dict exists {slow SS typical TT fast FF} $corner]} {
        puts "FAIL inputs: no corner '$corner'"
        exit 1
    }
    set corner_tag [dict get {slow SS typical TT fast FF} $corner]
    set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/tumaco_lin_func.sdc"}]

    # Read the cells, the memories and both netlists
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    puts "integration figures: reading the $corner libraries"
    foreach vt {RVT LVT SLVT} {
        foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$date.lib.gz
        }
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
    }
    # The memories have one typical view, which serves every corner.
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
        read_liberty $lib_dir/$macro.lib
    }
    puts "integration figures: reading $::env(LANE_NETLIST) and $::env(TOP_NETLIST)"
    read_verilog $::env(LANE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    if {[catch {link_design -no_black_boxes tumaco_lin} linked] || !$linked} {
        puts "FAIL inputs: the design does not link"
        exit 1
    }

    # Read the parasitics, the lane's once for each instance
    set lanes [lsort [lmap cell [get_cells -filter "ref_name == tumaco_lane" *] { get_full_name $cell }]]
    if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
        puts "FAIL inputs: lane instances [list $lanes], not u_lane0 to u_lane3"
        exit 1
    }
    read_spef $::env(TOP_SPEF)
    foreach lane $lanes {
        read_spef -path $lane $::env(LANE_SPEF)
    }
    set ::clock_tree_built 1
    read_sdc $sdc_file

    # Define ck_d2 on all five divider buffers, as the lanes' own constraints do
    set ck_d2_buffers [concat [get_cells *u_ck_d2?u_buffer] [lmap lane $lanes { get_cells $lane/u_ck_d2?u_buffer }]]
    if {[llength $ck_d2_buffers] != 5} {
        puts "FAIL inputs: [llength $ck_d2_buffers] ck_d2 divider buffers, not 5"
        exit 1
    }
    create_generated_clock -name ck_d2 -source [get_ports ck_adc] -divide_by 2 \
        [get_pins -of_objects $ck_d2_buffers -filter "direction == output"]
    set_propagated_clock [all_clocks]
    puts $::output "corner $corner"

    # Write each register's arrival by clock
    # The timer also carries ck_adc through each divider's scan bypass, so registers of a divided clock
    # are taken out of ck_adc.
    set divided [dict create]
    foreach clock {ck_d2 ck_d4} {
        foreach cell [all_registers -clock $clock -edge_triggered] { dict set divided [get_full_name $cell] 1 }
    }
    set arrivals [dict create]
    foreach clock {ck_adc ck_d2 ck_d4 hclk ck_pt} {
        set count 0
        foreach cell [all_registers -clock $clock -edge_triggered] {
            set name [get_full_name $cell]
            if {[get_property $cell is_macro] || [string match fakeram* [get_property $cell ref_name]]} continue
            if {[string match {*u_ck_d?.level*} $name]} continue
            if {$clock eq "ck_adc" && [dict exists $divided $name]} continue
            set pin [get_pins -of_objects $cell -filter "is_clock"]
            set time [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
            dict set arrivals $name $time
            puts $::output [format "arrival %s %s %.6f" $clock $name $time]
            incr count
        }
        puts "integration figures: $count registers on $clock at the $corner corner"
    }

    # Find the worst pair of crossing flops between ck_adc and a divided clock
    # A path into a scan input joins two flops of one chain only in shift mode, so it is no crossing.
    if {[info exists ::env(CROSSING)] && $::env(CROSSING)} {
        puts "integration figures: crossing pairs at the $corner corner"
        set pairs 0
        set worst -1.0
        set worst_name ""
        foreach {from to} {ck_adc ck_d2 ck_d2 ck_adc ck_adc ck_d4 ck_d4 ck_adc} {
            foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1000000 \
                    -endpoint_path_count 1000 -unique_paths_to_endpoint] {
                set start [file dirname [get_property [get_property $path startpoint] full_name]]
                set end [get_property [get_property $path endpoint] full_name]
                if {[file tail $end] eq "SI"} continue
                set end [file dirname $end]
                if {![dict exists $arrivals $start] || ![dict exists $arrivals $end]} continue
                incr pairs
                set gap [expr {abs([dict get $arrivals $start] - [dict get $arrivals $end])}]
                if {$gap > $worst} {
                    set worst $gap
                    set worst_name "$start $end"
                }
            }
        }
        puts $::output [format "crossing %d %.6f %s" $pairs $worst $worst_name]
    }
}

switch -- $session {
    layout { layout_session }
    clocks { clock_session }
    default {
        puts "FAIL inputs: no session '$session'"
        exit 1
    }
}

# Keep the file only when the session ran to its end
puts $output "end"
close $output
file rename -force $::env(OUTPUT_FILE).partial $::env(OUTPUT_FILE)
puts "integration figures: $session session written to $::env(OUTPUT_FILE)"
