# Lane abstract and timing view

# Read the constraints without port drivers
set timing_view 1
source [file dirname [info script]]/load.tcl

estimate_parasitics -placement

# Block every layer the lane uses, so the top routes over it on M7 alone
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $result_dir/$level.lef
}

# Write the view of the one corner loaded
# A session with both corners loaded gives the fast view the slow clock-to-output times.
write_timing_model -library_name ${level}_$corner -cell_name $level $result_dir/${level}_$corner.lib
