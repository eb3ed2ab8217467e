# Global route

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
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
# The router writes the congestion report only where congestion is left.
set overflow_edges 0
set overflow_tracks 0
if {[file exists $result_dir/reports/congestion.rpt]} {
    set congestion [open $result_dir/reports/congestion.rpt]
    while {[gets $congestion line] >= 0} {
        if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
            incr overflow_edges
            incr overflow_tracks $tracks
        }
    }
    close $congestion
}
set summary [open $result_dir/reports/summary.txt a]
puts $summary "overflow_edges $overflow_edges"
puts $summary "overflow_tracks $overflow_tracks"
close $summary
puts "global route: $overflow_edges gcell edges short by $overflow_tracks tracks"

save_stage global_route
