# Top functional ECO on the routed database

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]
set reports $result_dir/reports
file mkdir $reports

# Time on the start's extracted parasitics
foreach spef_corner $corners {
    read_spef -corner $spef_corner $::env(SPEF_FILE)
}

# Write the worst paths at each corner
proc report_paths {tag} {
    foreach scene $::corners {
        foreach {check delay} {setup max hold min} {
            report_checks -path_delay $delay -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 1 \
                > $::reports/${tag}_${scene}_${check}_paths.txt
            set worst ""
            foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -slack_max 1e6] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            if {$worst eq ""} { error "no $check paths at the $scene corner" }
            puts [format "eco: %s, %s %s worst slack %.1f ps" $tag $scene $check $worst]
        }
    }
}

# Record the start's cells and places
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "eco: [dict size $start_places] cells in the start, fill included"
report_paths before

# Read the edits
set edits {}
set channel [open $::env(EDITS_FILE)]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend edits $line
}
close $channel
if {![llength $edits]} { error "no edit in $::env(EDITS_FILE)" }

# Add each cell and move the entry pins onto its output
set touched [dict create]
set added {}
foreach edit $edits {
    lassign $edit cell master input_a input_b net old_net
    set pins [lrange $edit 6 end]
    foreach existing [list $input_a $input_b $old_net] {
        if {[$block findNet $existing] eq "NULL"} { error "net $existing of edit $cell is not in the start" }
    }
    make_instance $cell [get_lib_cells $master]
    make_net $net
    connect_pin $input_a $cell/A
    connect_pin $input_b $cell/B
    connect_pin $net $cell/Y
    foreach pin $pins {
        set current [get_full_name [get_nets -of_objects [get_pins $pin]]]
        if {$current ne $old_net} { error "pin $pin is on $current, not on $old_net" }
        disconnect_pin $old_net $pin
        connect_pin $net $pin
    }
    foreach name [list $input_a $input_b $old_net $net] { dict set touched $name 1 }
    lappend added $cell
    puts "eco: $cell ($master) of $input_a and $input_b takes [llength $pins] pins off $old_net"
}

# Place each new cell at the middle of the cells that it joins
# The fill in a window around that point gives way, every other cell stays locked, and the
# legalizer then moves only the new cells into the freed sites.
set window 1500
set freed 0
foreach cell $added {
    set inst [$block findInst $cell]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            lassign [$other_inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set x [lindex $xs [expr {[llength $xs] / 2}]]
    set y [lindex $ys [expr {[llength $ys] / 2}]]
    foreach fill [$block getInsts] {
        if {[lsearch -exact $fill_cells [[$fill getMaster] getName]] < 0} continue
        lassign [$fill getLocation] fill_x fill_y
        if {abs($fill_x - $x) <= $window && abs($fill_y - $y) <= 270} {
            odb::dbInst_destroy $fill
            incr freed
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "eco: $cell starts at ($x, $y)"
}
puts "eco: $freed fill cells give way"
foreach inst [$block getInsts] {
    if {[lsearch -exact $added [$inst getName]] < 0} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name]} { $inst setPlacementStatus [lindex [dict get $start_places $name] 3] }
}
foreach cell $added {
    puts "eco: $cell placed at ([join [[$block findInst $cell] getLocation] {, }])"
}

# Check that no start cell moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} continue
    lassign [dict get $start_places $name] x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        puts "eco: $name moved"
        incr moved
    }
}
if {$moved} { error "$moved start cells moved" }

# Route the touched nets again, and only those
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
dict for {name unused} $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: wires taken off [dict size $touched] nets"
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] -verbose 1

# Fill the freed sites and join the new cells to the supplies
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Count what the router's checker still finds
detailed_route -check_only -output_drc $reports/drc.rpt
set markers 0
set report [open $reports/drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} { incr markers }
}
close $report

# Save ahead of extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $result_dir/$level.v

# Extract and time at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/$level.spef
foreach spef_corner $corners {
    read_spef -corner $spef_corner $result_dir/$level.spef
}
report_paths after

# Write the worst paths through each new cell
set through [open $reports/through_new_cells.txt w]
foreach cell $added {
    foreach scene $corners {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -through [get_pins $cell/Y] -path_delay $delay -scenes $scene]
            if {![llength $paths]} { error "no $check path through $cell at the $scene corner" }
            set slack [get_property [lindex $paths 0] slack]
            puts $through [format "%s %s %s %.1f" $cell $scene $check $slack]
            puts [format "eco: through %s, %s %s slack %.1f ps" $cell $scene $check $slack]
        }
    }
}
close $through
source [file dirname [info script]]/report_stage.tcl
set summary [open $reports/summary.txt a]
puts $summary "router_markers $markers"
puts $summary "eco_added_cells [llength $added]"
puts $summary "eco_touched_nets [dict size $touched]"
puts $summary "eco_fill_given_way $freed"
close $summary
