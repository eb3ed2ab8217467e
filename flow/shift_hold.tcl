# Hold repair in shift mode

source [file dirname [info script]]/load.tcl

# Read the shift constraints with the tree built
# The functional constraints hold scan_enable still, so its paths to the scan enables are repaired here.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# Repair hold at both corners
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
source [file dirname [info script]]/report_stage.tcl

save_stage shift_hold
