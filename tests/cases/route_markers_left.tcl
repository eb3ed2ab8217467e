# Marker re-route on the final lane with a router that leaves one marker in place, which must stop
# MARKER_CASE=supply gives a marker between the supply nets alone, which no re-route changes.
# MARKER_CASE=signal gives a marker on a routed signal net that every re-route leaves.

set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]

# Name the marked nets
if {$::env(MARKER_CASE) eq "supply"} {
    set sources "net:VDD net:VSS"
} else {
    set marked ""
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set marked [$net getName]; break }
    }
    if {$marked eq ""} { error "no routed signal net in the lane" }
    set sources "net:$marked"
}

# Stand in for the router: every check and every route writes the same marker
rename detailed_route router_detailed_route
proc detailed_route {args} {
    set report [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
    file mkdir [file dirname $report]
    set channel [open $report w]
    puts $channel "violation type: Short"
    puts $channel "\tsrcs: $::sources"
    puts $channel "\tbbox = (10.0000, 10.0000) - (10.1000, 10.1000) on Layer M2"
    close $channel
    puts "stand-in route: [lsearch -inline -regexp $args {^-(check_only|verbose)$}] marker on $::sources"
}
source flow/route_markers.tcl
