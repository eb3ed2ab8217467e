# Hand-off timing views and constraints in the timer

foreach name {VIEW MODE CORNER HANDOFF REPORT_FILE WORK_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL inputs: $name is not given"
        exit 1
    }
}
set view $::env(VIEW)
set mode $::env(MODE)
set corner $::env(CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set handoff $::env(HANDOFF)
set session ${view}_${mode}_$corner
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : ""}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set report [open $::env(REPORT_FILE) w]
set failed 0
proc result {passed name text} {
    set line "[expr {$passed ? "PASS" : "FAIL"}] ${name}_$::session: $text"
    puts $line
    puts $::report $line
    if {!$passed} { set ::failed 1 }
}

# Refuse a missing input rather than time less
proc input {path} {
    if {![file readable $path]} {
        result 0 inputs "$path cannot be read"
        close $::report
        exit 1
    }
    return $path
}

source [file dirname [info script]]/spare_registers.tcl

proc read_cells {} {
    foreach vt {RVT LVT SLVT} {
        foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            read_liberty $::lib_dir/asap7sc7p5t_${group}_${vt}_${::corner_tag}_nldm_$date.lib.gz
        }
        read_liberty $::lib_dir/asap7sc7p5t_SEQ_${vt}_${::corner_tag}_nldm_220123.lib
    }
}

# Check that the parasitics cover every net, leaving out outputs that drive nothing
proc check_annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set partial 1
    regexp {Found (\d+) partially unannotated} $text -> partial
    set loaded {}
    set open 0
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        set net [get_nets -quiet -of_objects $driver]
        set ends [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
        if {$ends > 1} {
            lappend loaded $name
        } else {
            incr open
        }
    }
    result [expr {$loaded eq {} && $partial == 0}] parasitics \
        "[llength $loaded] loaded drivers without parasitics[expr {$loaded eq {} ? "" : " ([join [lrange $loaded 0 4] {, }])"}], $partial partly annotated, $open outputs that drive nothing"
}

if {$view eq "netlist"} {
    # Read the cells and memories of the corner, and the lane's view from the hand-off
    puts "handoff timing: $session, the top's netlist with the lane's $corner view"
    read_cells
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
        read_liberty $lib_dir/$macro.lib
    }
    read_liberty [input $handoff/lib/tumaco_lane_$corner.lib]
    read_verilog [input $handoff/verilog/tumaco_lin.v]
    link_design tumaco_lin
    read_spef [input $handoff/spef/tumaco_lin.spef]
    check_annotation
    set constraints [input $sdc_file]
} elseif {$view eq "lane"} {
    # Link the lane's netlist and read its parasitics, which flat timing reads once for each lane
    puts "handoff timing: $session, the lane's netlist and parasitics"
    read_cells
    read_verilog [input $handoff/verilog/tumaco_lane.v]
    link_design tumaco_lane
    read_spef [input $handoff/spef/tumaco_lane.spef]
    check_annotation
    close $report
    exit $failed
} elseif {$view eq "model"} {
    # Read the top's view of the corner, and the buffer that the constraints drive the ports with
    puts "handoff timing: $session, the top's $corner view in a chip of one block"
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner_tag}_nldm_220122.lib.gz
    read_liberty [input $handoff/lib/tumaco_lin_$corner.lib]

    # Write a chip that places the block once and brings every port out under its own name
    set netlist [open [input $handoff/verilog/tumaco_lin.v]]
    set declarations {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+)\s*;} $line -> direction range port]} {
            lappend declarations [list $direction $range $port]
        } elseif {[regexp {^\s*endmodule} $line]} {
            break
        }
    }
    close $netlist
    set chip_file $::env(WORK_DIR)/tumaco_lin_chip.v
    set chip [open $chip_file w]
    puts $chip "module tumaco_lin_chip ([join [lmap port $declarations {lindex $port 2}] {, }]);"
    foreach port $declarations {
        puts $chip "  [lindex $port 0] [lindex $port 1] [lindex $port 2];"
    }
    puts $chip "  tumaco_lin u_block ([join [lmap port $declarations {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $chip "endmodule"
    close $chip
    read_verilog $chip_file
    link_design tumaco_lin_chip

    # Keep the written constraints on ports and port clocks
    # The block's inner clocks, exceptions and derates name objects that the view hides, and each port
    # budget counts from the port's clock at the pin, as the view's arcs do, not from an inner register.
    set written [open [input $sdc_file]]
    set lines [split [read $written] "\n"]
    close $written
    set clocks {}
    foreach line $lines {
        if {[regexp {^create_clock -name (\S+)} $line -> clock]} {
            lappend clocks $clock
        }
    }
    set constraints $::env(WORK_DIR)/$session.sdc
    set kept [open $constraints w]
    set continued 0
    foreach line $lines {
        set inside $continued
        set continued [string match {*\\} $line]
        if {$inside || $continued} continue
        if {![regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_input_delay|set_output_delay|set_load|set_driving_cell|set_case_analysis) } $line]} continue
        if {[regexp {^set_clock_uncertainty .* (\S+)$} $line -> clock] && $clock ni $clocks} continue
        if {[regexp {get_clocks \{(\S+)\}} $line -> clock] && $clock ni $clocks} continue
        regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
        puts $kept $line
    }
    close $kept
} else {
    result 0 inputs "VIEW is netlist, model or lane, not $view"
    close $report
    exit 1
}

# Read the constraints, counting every object that they name and the design lacks
sta::redirect_string_begin
set read_error [catch {read_sdc $constraints} message]
set text [sta::redirect_string_end]
set unmatched [llength [lsearch -all -regexp [split $text "\n"] {not found}]]
set warnings [llength [lsearch -all -regexp [split $text "\n"] {^(Warning|Error)}]]
puts -nonewline $text
result [expr {!$read_error}] read_sdc [expr {$read_error ? $message : "read [file tail $sdc_file]"}]
result [expr {$unmatched == 0 && $warnings == 0}] unmatched "$unmatched objects not found, $warnings warnings in all"

# Check that every endpoint is constrained and every register clocked
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
set text [drop_spare_clock_pins [string trim [sta::redirect_string_end]]]
puts $text
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> unconstrained
result [expr {$text eq ""}] check_setup [expr {$text eq "" ? "no unconstrained endpoint, unclocked register, input without delay, loop or generated clock fault" : "$unconstrained unconstrained endpoints, [llength [split $text "\n"]] lines of findings"}]

# Count the registers that see more than one clock, which the source constraints give too
sta::redirect_string_begin
check_setup -multiple_clock
set text [string trim [sta::redirect_string_end]]
set multiple 0
regexp {There (?:are|is) (\d+) register/latch pins? with multiple clocks} $text -> multiple
puts $report "NOTE multiple_clock_$session: $multiple register clock pins with more than one clock, not judged here"

# Report the worst paths, which sign-off judges, not this check
# The chip's port budgets count from the clock pin, as the view's arcs do, so its slacks are not the block's.
set basis [expr {$view eq "model" ? ", budgets from the clock pin" : ""}]
foreach {delay label} {max setup min hold} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    set timed [expr {abs($slack) < 1e20}]
    result $timed ${label}_timed [expr {$timed ? [format "worst %s slack %.1f ps%s, not judged here" $label $slack $basis] : "no path timed"}]
}
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

close $report
exit $failed
