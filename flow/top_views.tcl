# Top abstract and timing view

# Load the routed top without its constraints, which follow the parasitics
# The port budgets take their reference registers from the clock arrivals at the time the constraints are
# read, so they are read on the extracted wires, as sign-off reads them.
set constraints $::env(SDC_FILE)
set ::env(SDC_FILE) /dev/null
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl

# Time the routed top on its extracted wires, the lanes by their views of the same corner
read_spef $::env(SPEF_FILE)

# Read the constraints without port drivers
set timing_view 1
read_sdc $constraints

# Block every layer the top uses, so the chip routes over the block on M8 and M9 alone
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $result_dir/$level.lef
}

# Write the view of the one corner loaded
write_timing_model -library_name ${level}_$corner -cell_name $level $result_dir/$level.lib
