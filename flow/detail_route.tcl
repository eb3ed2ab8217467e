# Detailed route

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl

# Read the global route's overflow
# An overflow no longer stops the stage: the count rests on a rough estimate of the tracks that an
# edge has, and the top's global route with 37 such edges, every one with free tracks by the
# router's own count, routed with no violation in a few seconds. The stage fails instead when the
# detailed router leaves a violation.
set global_summary [file dirname $::env(INPUT_DB)]/reports/summary.txt
set channel [open $global_summary]
set overflow [regexp -inline -line {^overflow_edges ([0-9]+)} [read $channel]]
close $channel
if {![llength $overflow]} { error "no overflow count in $global_summary" }
if {[lindex $overflow 1] > 0} { puts "detailed route: the global route left [lindex $overflow 1] congested gcell edges" }

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
file mkdir $result_dir/reports
detailed_route -output_drc $result_dir/reports/route_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] -verbose 1

# Refuse a route with violations
set channel [open $result_dir/reports/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$violations > 0} { error "the detailed route left $violations violations" }

save_stage detail_route
