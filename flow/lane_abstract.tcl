# Lane abstract and timing view

# Read the constraints without port drivers, behind the built tree
set timing_view 1
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl

# Time the routed lane on its extracted wires
read_spef $::env(SPEF_FILE)

# Record the lane's own insertion from its clock pin, which the top's trunk makes up to the target
# It is the mean over every ck_adc register, the late branch included, at the slow corner.
if {$corner eq "slow"} {
    source [file dirname [info script]]/clock_balance.tcl
    set record [open $result_dir/${level}_insertion.txt w]
    puts $record [format "ck_adc_ps %.1f" [mean_arrival [clock_pins [clock_registers ck_adc ck_d2]]]]
    puts $record [format "ck_d2_ps %.1f" [mean_arrival [clock_pins [clock_registers ck_d2 {}]]]]
    close $record
}

# Block every layer the lane uses, so the top routes over it on M7 alone
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $result_dir/$level.lef
}

# Write the view of the one corner loaded
# A session with both corners loaded gives the fast view the slow clock-to-output times.
write_timing_model -library_name ${level}_$corner -cell_name $level $result_dir/${level}_$corner.lib
