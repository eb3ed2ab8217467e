# Hold repair in shift mode

source [file dirname [info script]]/load.tcl

# Read the shift constraints with the tree built
# The functional constraints hold scan_enable still, so shift paths get their hold repair here. The
# scan enable tree is dont_touch, so the repair passes its paths by. They are checked after the stage,
# one corner a session (scan_enable_hold.tcl).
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
