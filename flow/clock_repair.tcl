# Timing repair behind the clock tree

source [file dirname [info script]]/load.tcl

# Read the constraints again with the tree built, so that the port budgets follow it
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# Repair setup, then hold, at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
source [file dirname [info script]]/report_stage.tcl

save_stage clock
