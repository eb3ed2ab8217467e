# Functional timing of the final top

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl

# Time on the extracted parasitics at both corners
foreach spef_corner $corners {
    read_spef -corner $spef_corner $::env(SPEF_FILE)
}
file mkdir $result_dir/reports
source [file dirname [info script]]/report_stage.tcl
