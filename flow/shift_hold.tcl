# Hold repair in shift mode

source [file dirname [info script]]/load.tcl

# Read the shift constraints with the tree built
# The functional constraints hold scan_enable still, so shift paths get their hold repair here. The
# scan enable tree is dont_touch, so the repair passes its paths by, and they are only checked below.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# Repair hold at both corners
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement

# Check hold from scan_enable at each corner
# No repair reaches the tree, so a miss here would pass every later stage unmended.
foreach scene $corners {
    set scene_option [expr {[llength $corners] > 1 ? [list -scenes $scene] : {}}]
    set worst ""
    foreach path [find_timing_paths -from [get_ports scan_enable] -path_delay min {*}$scene_option -group_path_count 1 -slack_max 1e6] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [get_property $worst slack]} { set worst $path }
    }
    if {$worst eq ""} { error "no timed hold path from scan_enable at the $scene corner" }
    set slack [get_property $worst slack]
    puts [format "shift hold: scan_enable hold slack %.1f ps at %s, %s corner" $slack [get_full_name [get_property $worst endpoint]] $scene]
    if {$slack < 0} { error "scan_enable misses hold at the $scene corner, which no repair step mends" }
}
source [file dirname [info script]]/report_stage.tcl

save_stage shift_hold
