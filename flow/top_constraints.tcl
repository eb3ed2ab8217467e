# Top constraints as the timer reads them

# Load the routed top without its constraints, which follow the parasitics
# The port budgets take their reference registers from the clock arrivals at the time the constraints are
# read, so they are read on the extracted wires, as sign-off reads them.
set constraints $::env(SDC_FILE)
set ::env(SDC_FILE) /dev/null
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
read_spef $::env(SPEF_FILE)

# Write one mode at one corner, each port budget resolved to its reference register
read_sdc $constraints
write_sdc $result_dir/$level.sdc
