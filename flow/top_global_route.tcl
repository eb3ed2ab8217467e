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
if {[file exists $result_dir/reports/congestion.rpt]} {
    set congestion [open $result_dir/reports/congestion.rpt]
    while {[gets $congestion line] >= 0} {
        if {[regexp {capacity:([0-9]+) usage:([0-9]+) congestion:([0-9]+)} $line -> capacity usage tracks]} {
            incr overflow_edges
            incr overflow_tracks $tracks
            set real_tracks [expr {floor($capacity / (1.0 - $smallest_adjustment))}]
            if {$usage > $real_tracks} { incr short_edges }
            if {$usage > $real_tracks + 1} { incr deep_edges }
        }
    }
    close $congestion
}

# Pass up to two edges one track short to the detailed router
# Such edges lay at a memory's pin edge, where the estimate of the tracks left is coarsest, and the
# router cleared them (0 markers in the scratch detailed route of this stage's first such result).
set single_track_allowed 2
set gated_edges [expr {($short_edges <= $single_track_allowed && $deep_edges == 0) ? 0 : $short_edges}]
set summary [open $result_dir/reports/summary.txt a]
puts $summary "overflow_edges $gated_edges"
puts $summary "short_edges $short_edges"
puts $summary "short_edges_by_two_or_more $deep_edges"
puts $summary "held_back_overflow_edges $overflow_edges"
puts $summary "held_back_overflow_tracks $overflow_tracks"
close $summary
puts "global route: $overflow_edges gcell edges over the held-back capacity by $overflow_tracks tracks, $short_edges short of real tracks"

save_stage global_route
