# Scan enable arrival, flat

# Check the inputs
foreach name {TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF CORNER REPORT_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL inputs: $name is not given"
        exit 1
    }
}
set corner $::env(CORNER)
if {![dict exists {slow SS fast FF} $corner]} {
    puts "FAIL inputs: no corner $corner"
    exit 1
}
set corner_tag [dict get {slow SS fast FF} $corner]
set arrival_limit [expr {[info exists ::env(ARRIVAL_LIMIT)] ? $::env(ARRIVAL_LIMIT) : 1200.0}]
set setup_limit [expr {[info exists ::env(SETUP_LIMIT)] ? $::env(SETUP_LIMIT) : 2000.0}]
set sdc_file constraints/tumaco_lin_shift.sdc
foreach file [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(LANE_NETLIST) $::env(LANE_SPEF) $sdc_file] {
    if {![file readable $file]} {
        puts "FAIL inputs: $file cannot be read"
        exit 1
    }
}
set report [open $::env(REPORT_FILE) w]
set failures 0
proc result {name passed text} {
    set line [format "%s %s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    puts $line
    puts $::report $line
    if {!$passed} { incr ::failures }
}

# Read the cells, the memories and both netlists
# The memories have one typical view, which serves both corners, and the SDC derates them by 10%.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
puts "scan enable: reading the $corner libraries"
foreach vt {RVT LVT SLVT} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}
puts "scan enable: reading $::env(LANE_NETLIST) and $::env(TOP_NETLIST)"
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes tumaco_lin]} {
    puts "FAIL inputs: the design does not link"
    exit 1
}
set lanes [lsort [lmap cell [get_cells -filter "ref_name == tumaco_lane" *] { get_full_name $cell }]]

# Read the parasitics, the lane's once for each instance, then the shift constraints
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
    puts "scan enable: reading $::env(LANE_SPEF) for $lane"
    read_spef -path $lane $::env(LANE_SPEF)
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Find the scan registers' enables at both levels
set scan_cells [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
set enables [lmap pin [get_pins -of_objects $scan_cells -filter "direction == input"] {
    expr {[string match */SE [get_full_name $pin]] ? $pin : [continue]}
}]
set lane_count [llength [lmap pin $enables { expr {[string match u_lane* [get_full_name $pin]] ? 1 : [continue]} }]]
if {!$lane_count || $lane_count == [llength $enables]} {
    puts "FAIL inputs: [llength $enables] scan enables found, $lane_count of them in the lanes"
    exit 1
}

# Read the port's launch times, one for each clock that times scan enable
set text [sta::redirect_string_begin; report_arrival -digits 3 scan_enable; sta::redirect_string_end]
set early {}
set late {}
foreach {match clock from to} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    lappend early $from
    lappend late $to
}
if {[llength $late] != 3} {
    puts "FAIL inputs: scan_enable has [llength $late] launch clocks, not 3: $text"
    exit 1
}

# Measure the delay from the port to every enable, the last edge and the first
# Every clock takes the same path, so the latest launch gives the latest arrival.
set port_late [tcl::mathfunc::max {*}$late]
set port_early [tcl::mathfunc::min {*}$early]
set latest 0.0
set earliest 1e9
set top_latest 0.0
set lane_latest 0.0
foreach pin $enables {
    set name [get_full_name $pin]
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $port_late}]
    set first [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) - $port_early}]
    if {$arrival > $latest} { set latest $arrival; set latest_pin $name }
    if {$first < $earliest} { set earliest $first; set earliest_pin $name }
    if {[string match u_lane* $name]} {
        set lane_latest [expr {max($lane_latest, $arrival)}]
    } else {
        set top_latest [expr {max($top_latest, $arrival)}]
    }
}
result arrival_$corner [expr {$latest <= $arrival_limit}] [format \
    "latest %.1f ps at %s, limit %.1f ps, %d scan enables" $latest $latest_pin $arrival_limit [llength $enables]]
puts $report [format "top_latest_ps %.1f\nlane_latest_ps %.1f\nearliest_ps %.1f at %s\nspread_ps %.1f" \
    $top_latest $lane_latest $earliest $earliest_pin [expr {$latest - $earliest}]]

# Measure the slack of every path from scan enable
foreach {check side limit} [list setup max $setup_limit hold min 0.0] {
    set paths [find_timing_paths -from [get_ports scan_enable] -path_delay $side -group_path_count 1 -slack_max 1e6]
    if {![llength $paths]} {
        result ${check}_$corner 0 "no timed path from scan_enable"
        continue
    }
    # Take the worst over every group, as the paths come in group order
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    set slack [get_property $worst slack]
    result ${check}_$corner [expr {$slack >= $limit}] [format "worst slack %.1f ps at %s, limit %.1f ps" \
        $slack [get_full_name [get_property $worst endpoint]] $limit]
}
puts $report "\n[sta::redirect_string_begin; report_checks -from [get_ports scan_enable] -path_delay max -fields {slew cap fanout} -digits 1; sta::redirect_string_end]"

puts $report "scan enable $corner: $failures misses"
close $report
puts "scan enable $corner: $failures misses"
exit [expr {$failures > 0}]
