# Detailed route

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl

# Refuse a global route with overflow
set global_summary [file dirname $::env(INPUT_DB)]/reports/summary.txt
set channel [open $global_summary]
set overflow [regexp -inline -line {^overflow_edges ([0-9]+)} [read $channel]]
close $channel
if {![llength $overflow]} { error "no overflow count in $global_summary" }
if {[lindex $overflow 1] > 0} { error "the global route has [lindex $overflow 1] congested gcell edges" }

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
file mkdir $result_dir/reports
detailed_route -output_drc $result_dir/reports/route_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] -verbose 1

save_stage detail_route
