# Fill, final database and sign-off views

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl

# Fill the rows and join the fill to the supplies
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Count what the router's checker still finds
file mkdir $result_dir/reports
detailed_route -check_only -output_drc $result_dir/reports/drc.rpt
set markers 0
set report [open $result_dir/reports/drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} { incr markers }
}
close $report

# Save ahead of extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $result_dir/$level.v

# Extract and time at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/$level.spef
foreach spef_corner $corners {
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $spef_corner] : {}}] $result_dir/$level.spef
}
source [file dirname [info script]]/report_stage.tcl
set summary [open $result_dir/reports/summary.txt a]
puts $summary "router_markers $markers"
close $summary
