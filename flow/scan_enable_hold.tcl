# Hold from scan_enable at one corner, on the shift hold stage's database

# Time one corner in a session of its own
# The stage's repair passes the scan enable tree by, since the tree is dont_touch, so a miss here would
# pass every later stage unmended. A session with both corners loaded reads the fast corner with some
# of the slow corner's clock latencies: on the top's shift hold database of commit 1e19668 it gave
# +49.9 ps at FF where a session of FF alone gave +47.9 ps.
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
read_sdc $::env(SDC_FILE)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

set worst ""
foreach path [find_timing_paths -from [get_ports $scan_enable_port] -path_delay min -group_path_count 1 -slack_max 1e6] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [get_property $worst slack]} { set worst $path }
}
if {$worst eq ""} { error "no timed hold path from $scan_enable_port at the $corner corner" }
set slack [get_property $worst slack]
set endpoint [get_full_name [get_property $worst endpoint]]
set record [open $result_dir/scan_enable_hold.txt w]
puts $record [format "%s_scan_enable_hold_slack_ps %.1f %s" $corner $slack $endpoint]
close $record
puts [format "scan enable hold: %.1f ps at %s, %s corner" $slack $endpoint $corner]
if {$slack < 0} { error "scan_enable misses hold at the $corner corner, which no repair step mends" }
