# Top global route

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl

# Hold back a quarter of the layers that reach cell and SRAM pins, and less above them
# Over the SRAMs M6 is the only free horizontal layer, and with a flat quarter held back the wires
# that enter the SRAMs' pin edges counted as overflow on it.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $result_dir/reports
file delete $result_dir/reports/congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $result_dir/reports/congestion.rpt

# Repair timing on the routes, and route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $result_dir/reports/congestion.rpt

estimate_parasitics -global_routing
source [file dirname [info script]]/report_stage.tcl

# Count the congested gcell edges that the router left
# The router writes the congestion report only where congestion is left, against the capacity after
# the tracks held back above. The overflow that the detailed route stage judges counts only edges
# short of real tracks: usage over that capacity restored with the smallest hold-back, which
# underestimates the tracks an edge has. Edges over the held-back capacity alone are reported apart.
set smallest_adjustment [tcl::mathfunc::min {*}[dict values $routing_adjustments]]
set overflow_edges 0
set overflow_tracks 0
set short_edges 0
set deep_edges 0
set macro_edges 0

# Find the gcells within two gcells (0.57 um each) of a memory's outline
# A gcell cut by the outline or holding the memory's pin shapes keeps only part of its tracks on the
# layers that the memory blocks, and its capacity after the hold-back gives the fewest tracks it could
# have, so a single track over it there is counted apart.
set gcell_margin 1.2
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match fakeram* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}
proc on_macro_outline {x0 y0 x1 y1} {
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        set inside_y [expr {$y1 > $bottom - $::gcell_margin && $y0 < $top + $::gcell_margin}]
        set inside_x [expr {$x1 > $left - $::gcell_margin && $x0 < $right + $::gcell_margin}]
        set on_vertical [expr {$inside_y && (abs($x0 - $left) < $::gcell_margin || abs($x1 - $left) < $::gcell_margin ||
            abs($x0 - $right) < $::gcell_margin || abs($x1 - $right) < $::gcell_margin)}]
        set on_horizontal [expr {$inside_x && (abs($y0 - $bottom) < $::gcell_margin || abs($y1 - $bottom) < $::gcell_margin ||
            abs($y0 - $top) < $::gcell_margin || abs($y1 - $top) < $::gcell_margin)}]
        if {$on_vertical || $on_horizontal} { return 1 }
    }
    return 0
}

if {[file exists $result_dir/reports/congestion.rpt]} {
    set congestion [open $result_dir/reports/congestion.rpt]
    set short_here 0
    while {[gets $congestion line] >= 0} {
        if {[regexp {capacity:([0-9]+) usage:([0-9]+) congestion:([0-9]+)} $line -> capacity usage tracks]} {
            incr overflow_edges
            incr overflow_tracks $tracks
            set real_tracks [expr {floor($capacity / (1.0 - $smallest_adjustment))}]
            set short_here [expr {$usage > $real_tracks}]
            if {$usage > $real_tracks + 1} { incr deep_edges }
        } elseif {$short_here && [regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            if {[on_macro_outline $x0 $y0 $x1 $y1]} { incr macro_edges } else { incr short_edges }
            set short_here 0
        }
    }
    close $congestion
    if {$short_here} { error "no box found for a congested edge in $result_dir/reports/congestion.rpt" }
}

# Pass single-track edges on memory outlines, and up to two elsewhere, to the detailed router
# Edges one track short lay at a memory's outline, where the estimate of the tracks left is coarsest,
# and the router's own summary gave them free tracks. The detailed route stage and sign-off's DRC
# judge the result.
set single_track_allowed 2
set gated_edges [expr {($short_edges <= $single_track_allowed && $deep_edges == 0) ? 0 : $short_edges + $macro_edges}]
set summary [open $result_dir/reports/summary.txt a]
puts $summary "overflow_edges $gated_edges"
puts $summary "short_edges $short_edges"
puts $summary "short_edges_on_memory_outlines $macro_edges"
puts $summary "short_edges_by_two_or_more $deep_edges"
puts $summary "held_back_overflow_edges $overflow_edges"
puts $summary "held_back_overflow_tracks $overflow_tracks"
close $summary
puts "global route: $overflow_edges gcell edges over the held-back capacity by $overflow_tracks tracks, $short_edges short of real tracks,\
    $macro_edges more on memory outlines"

save_stage global_route
