# Flat timing of the top and its lanes

# Check the inputs
foreach name {TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF MODE CORNER REPORT_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL inputs: $name is not given"
        exit 1
    }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {![dict exists {slow SS fast FF} $corner] || $mode ni {func shift}} {
    puts "FAIL inputs: no mode $mode or corner $corner"
    exit 1
}
set corner_tag [dict get {slow SS fast FF} $corner]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/tumaco_lin_$mode.sdc"}]
foreach file [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(LANE_NETLIST) $::env(LANE_SPEF) $sdc_file] {
    if {![file readable $file]} {
        puts "FAIL inputs: $file cannot be read"
        exit 1
    }
}
set session ${mode}_$corner

# Open the report
set report [open $::env(REPORT_FILE) w]
set failures 0
proc result {name passed text} {
    set line [format "%s %s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    puts $line
    puts $::report $line
    flush $::report
    if {!$passed} { incr ::failures }
}

# End the session at the first input that cannot be used
proc stop {name text} {
    result $name 0 $text
    puts $::report "\nflat timing $::session: stopped"
    close $::report
    puts "flat timing $::session: stopped"
    exit 1
}

# Name the first few of a list, in parentheses
proc first_names {names} {
    if {![llength $names]} {
        return ""
    }
    set more [expr {[llength $names] > 5 ? " and [expr {[llength $names] - 5}] more" : ""}]
    return " ([join [lrange $names 0 4] {, }]$more)"
}

source [file dirname [info script]]/spare_registers.tcl

# Capture a report command's text
proc captured {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$status} { error $message }
    return $text
}

# Tell whether a pin or port drives anything
proc drives_a_load {driver} {
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
        return 0
    }
    expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}
}

# Read the cells and the memories
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
puts "flat timing $session: reading the $corner libraries"
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$date.lib.gz
    }
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}
# The memories have one typical view, which serves both corners, and the SDC derates them by 10%.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
    if {![file readable $library] || [catch {read_liberty $library} message]} {
        stop inputs_$session "$library cannot be read"
    }
}

# The constraints are written in ps and fF, which the first library sets.
if {[sta::unit_scale time] != 1e-12 || [sta::unit_scale capacitance] != 1e-15} {
    stop inputs_$session "the libraries set [sta::unit_scale time] s and [sta::unit_scale capacitance] F, not ps and fF"
}

# Read and link both netlists
puts "flat timing $session: reading $::env(LANE_NETLIST) and $::env(TOP_NETLIST)"
foreach netlist [list $::env(LANE_NETLIST) $::env(TOP_NETLIST)] {
    if {[catch {read_verilog $netlist} message]} {
        stop inputs_$session "$netlist cannot be read: $message"
    }
}
# A cell in no library must stop the session, not become an empty box.
if {[catch {link_design -no_black_boxes tumaco_lin} linked] || !$linked} {
    stop link_$session "the design does not link: a cell is in no library"
}
set lanes [lsort [lmap cell [get_cells -filter "ref_name == tumaco_lane" *] { get_full_name $cell }]]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
    stop link_$session "lane instances [list $lanes], not u_lane0 to u_lane3"
}
set leaf_count [llength [get_cells -hierarchical *]]
result link_$session 1 "$leaf_count instances, lanes [join $lanes {, }]"

# Read the parasitics, the lane's once for each instance
puts "flat timing $session: reading $::env(TOP_SPEF)"
if {[catch {read_spef $::env(TOP_SPEF)} message]} {
    stop parasitics_$session "$::env(TOP_SPEF) cannot be read: $message"
}
foreach lane $lanes {
    puts "flat timing $session: reading $::env(LANE_SPEF) for $lane"
    if {[catch {read_spef -path $lane $::env(LANE_SPEF)} message]} {
        stop parasitics_$session "$::env(LANE_SPEF) cannot be read for $lane: $message"
    }
}

# Compare each SPEF's nets with the netlist's
# The timer counts a net that crosses into a lane as annotated once either side is, so a net missing from
# one file is found here by name. Every net with two connections or more must be in its level's file, and
# every net in the file must exist. The lanes are copies of one module, so u_lane0 stands for all four.
proc spef_nets {file} {
    set names {}
    set map {}
    set channel [open $file]
    fconfigure $channel -buffersize 1048576
    while {[gets $channel line] >= 0} {
        if {[string index $line 0] ne "*"} continue
        if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            dict set map *$index $name
        } elseif {[regexp {^\*D_NET (\S+) } $line -> name]} {
            if {[string index $name 0] eq "*"} {
                if {![dict exists $map $name]} {
                    close $channel
                    return -code error "$name is not in the name map"
                }
                set name [dict get $map $name]
            }
            regsub -all {\\(.)} $name {\1} name
            dict set names $name 1
        }
    }
    close $channel
    return $names
}

proc spef_coverage {file scope} {
    set prefix [expr {$scope eq "" ? "" : "$scope/"}]
    set ports [lmap pin [get_pins -quiet $prefix*] { file tail [get_full_name $pin] }]
    set spef [spef_nets $file]
    set design {}
    set missing {}
    foreach net [get_nets -quiet $prefix*] {
        set name [string range [get_full_name $net] [string length $prefix] end]
        dict set design $name 1
        set connections [llength [get_pins -quiet -of_objects $net]]
        if {$scope eq ""} {
            incr connections [llength [get_ports -quiet -of_objects $net]]
        } elseif {$name in $ports} {
            incr connections
        }
        if {$connections >= 2 && ![dict exists $spef $name]} {
            lappend missing $name
        }
    }
    set unknown [lmap name [dict keys $spef] { expr {[dict exists $design $name] ? [continue] : $name} }]
    list [dict size $spef] $missing $unknown
}

foreach {file scope level} [list $::env(TOP_SPEF) "" top $::env(LANE_SPEF) u_lane0 lane] {
    if {[catch {spef_coverage $file $scope} coverage]} {
        stop parasitics_$session "$file cannot be compared with the netlist: $coverage"
    }
    lassign $coverage count missing unknown
    result spef_${level}_$session [expr {![llength $missing] && ![llength $unknown]}] [format \
        "%d nets in %s, %d connected nets missing%s, %d unknown nets%s" $count [file tail $file] \
        [llength $missing] [first_names $missing] \
        [llength $unknown] [first_names $unknown]]
}

# Count the loaded nets left without parasitics
# A driver whose net has no load (an unread input, a spare adder output) needs none and is only counted.
set annotation [captured { report_parasitic_annotation -report_unannotated }]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop parasitics_$session "the annotation report cannot be parsed"
}
set listed 0
set loaded {}
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    incr listed
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
        stop parasitics_$session "the annotation report names $name, which is no pin or port"
    }
    if {[drives_a_load $driver]} {
        lappend loaded $name
    }
}
if {$listed != $unannotated + $partial} {
    stop parasitics_$session "the annotation report lists $listed drivers, not $unannotated and $partial"
}
result parasitics_$session [expr {![llength $loaded]}] [format "%d loaded nets without parasitics%s, %d drivers without load" \
    [llength $loaded] [first_names $loaded] [expr {$listed - [llength $loaded]}]]

# Read the top's constraints of the mode
# Reading them after the parasitics keeps set_load on the outputs, which a later read_spef would take over.
# The port budgets count from the built tree's mean arrival only once clock_tree_built is set.
set ::clock_tree_built 1
puts "flat timing $session: reading $sdc_file"
if {[catch {read_sdc $sdc_file} message]} {
    stop constraints_$session "$sdc_file cannot be read: $message"
}

# Define ck_d2 on the lanes' divider buffers too
# The top's constraints see each lane as a block, so its ck_d2 reaches only the top's own divider. The
# clock is defined again with all five buffers, as the lane's constraints define it. Redefining it by
# name keeps the exceptions that the top's constraints already tie to ck_d2.
if {$mode eq "func"} {
    set ck_d2_buffers [get_cells *u_ck_d2?u_buffer]
    foreach lane $lanes {
        lappend ck_d2_buffers {*}[get_cells $lane/u_ck_d2?u_buffer]
    }
    set ck_d2_pins [get_pins -of_objects $ck_d2_buffers -filter "direction == output"]
    if {[llength $ck_d2_pins] != 5} {
        stop constraints_$session "[llength $ck_d2_pins] ck_d2 divider outputs found, not 5"
    }
    create_generated_clock -name ck_d2 -source [get_ports ck_adc] -divide_by 2 $ck_d2_pins
    set_clock_uncertainty -setup 56.47 [get_clocks ck_d2]
    set_clock_uncertainty -hold 8 [get_clocks ck_d2]
}

# Set the lanes' load multicycle paths through their pins
# The top's constraints end these paths at the lane pins, which are endpoints only while the lane is a
# block. Flat, the paths go on to the lanes' registers, so the same exceptions are set through the pins.
if {$mode eq "func"} {
    set lane_load_pins [get_pins {u_lane*/ref_data* u_lane*/ref_valid u_lane*/coef_data* u_lane*/coef_addr*
        u_lane*/coef_wr u_lane*/coef_apply}]
    set lane_delay_pins [get_pins {u_lane*/dly_value* u_lane*/dly_drift* u_lane*/dly_abs u_lane*/dly_load}]
    if {![llength $lane_load_pins] || ![llength $lane_delay_pins]} {
        stop constraints_$session "the lanes' load or delay pins are not found"
    }
    # A lane takes each ck_d4 value only at the capture edge that div_phase marks, the last ck_adc edge of
    # the ck_d4 period. The testbench assertion ck_d4_capture_in_phase checks the capture enable.
    set_multicycle_path 4 -setup -from [get_clocks ck_d4] -through $lane_load_pins
    # The hold check goes back to the launching edge, as the lanes ignore the data at the three edges before.
    # The hold multiplier counts ck_adc cycles, hence -end: by default it would count ck_d4 cycles of the
    # launching clock and move the check three ck_d4 periods away from any edge.
    set_multicycle_path 3 -hold -end -from [get_clocks ck_d4] -through $lane_load_pins
    # A lane precomputes the load's steps one edge before the capture edge, three ck_adc edges after the
    # ck_d4 launch. The testbench assertion delay_load_in_phase checks that this happens only at div_phase 0.
    set_multicycle_path 3 -setup -from [get_clocks ck_d4] -through $lane_delay_pins
    # The hold check goes back to the launching edge, as the lanes ignore the data at the two edges before.
    set_multicycle_path 2 -hold -end -from [get_clocks ck_d4] -through $lane_delay_pins
}
set_propagated_clock [all_clocks]
puts $report "\nClocks\n"
puts $report [captured { report_clock_properties }]

# Check that every register is clocked once and every clock derived
set clock_gaps [drop_spare_clock_pins [string trim [captured { check_setup -verbose -no_clock -multiple_clock -generated_clocks -loops \
    -no_input_delay -no_output_delay }]]]
if {$clock_gaps ne ""} {
    puts $report "Clock and delay gaps\n\n$clock_gaps\n"
}
result clocked_$session [expr {$clock_gaps eq ""}] [expr {$clock_gaps eq ""
    ? "every register clocked by one clock, every port delayed, no loop" : "gaps, listed in the report"}]

# Check that every endpoint is timed
# An input port that drives nothing is an endpoint of no path, and is only listed.
set untimed [captured { check_setup -verbose -unconstrained_endpoints }]
set unread {}
set timed_gaps {}
foreach line [split $untimed "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        set port [get_ports -quiet $name]
        if {$port ne "" && [get_property $port direction] eq "input" && ![drives_a_load $port]} {
            lappend unread $name
        } else {
            lappend timed_gaps $name
        }
    } elseif {[string trim $line] ne "" && ![regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
        stop constrained_$session "check_setup gave a line that cannot be parsed: $line"
    }
}
if {[llength $timed_gaps]} {
    puts $report "Untimed endpoints\n\n[join $timed_gaps \n]\n"
}
result constrained_$session [expr {![llength $timed_gaps]}] [format "%d untimed endpoints%s, %d unread inputs (%s)" \
    [llength $timed_gaps] [first_names $timed_gaps] [llength $unread] [join $unread {, }]]

# Measure setup and hold
# Recovery and removal checks count with setup and hold.
puts "flat timing $session: timing"
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    if {![string is double -strict $worst] || abs($worst) > 1e20} {
        result ${check}_$session 0 "no timed path"
        continue
    }
    set total [total_negative_slack -$side]
    set failing [sta::endpoint_violation_count $side]
    result ${check}_$session [expr {$worst >= 0}] \
        [format "worst slack %.1f ps, TNS %.1f ps, %d failing endpoints" $worst $total $failing]
}

# Measure pulse width and period
set pulse_misses [string trim [captured { report_check_types -violators -min_pulse_width -min_period }]]
result pulse_width_$session [expr {$pulse_misses eq ""}] \
    [expr {$pulse_misses eq "" ? "no pulse width or period miss" : "misses, listed in the report"}]
if {$pulse_misses ne ""} {
    puts $report "\nPulse width and period misses\n\n$pulse_misses"
}

# Write the worst paths
foreach {check side} {Setup max Hold min} {
    puts $report "\n$check, worst endpoints\n"
    puts $report [captured { report_checks -path_delay $side -group_path_count 20 -format end }]
    puts $report "$check, worst path\n"
    puts $report [captured { report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1 }]
}

puts $report "flat timing $session: $failures misses"
close $report
puts "flat timing $session: $failures misses"
exit [expr {$failures > 0}]
