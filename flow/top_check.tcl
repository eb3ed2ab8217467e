# Timing of the final top in the mode of its constraints

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl

# Time on the extracted parasitics at each corner loaded
# A session of one corner has no named corners, so its commands name none.
foreach spef_corner $corners {
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $spef_corner] : {}}] $::env(SPEF_FILE)
}
file mkdir $result_dir/reports
source [file dirname [info script]]/report_stage.tcl
