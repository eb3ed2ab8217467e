# Detailed placement

source [file dirname [info script]]/load.tcl

estimate_parasitics -placement

# Buffer the ports
buffer_ports

# Build the scan enable tree, which no repair may change
source [file dirname [info script]]/scan_enable_tree.tcl

# Repair the other ports under case analysis
# Case analysis holds scan_mode in functional mode, so buffer_ports and repair pass it by unless told.
repair_design -case_ports

detailed_placement
improve_placement

# Repair setup on the legal placement, ahead of the clock tree
# Repair before the annealing lost its gains where the annealing moved gates of repaired paths apart.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

source [file dirname [info script]]/report_placed.tcl

save_stage placed
write_verilog -remove_cells [list $tap_cell] $result_dir/$level.v

# Route globally for a congestion estimate, which is not saved
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -allow_congestion -verbose -congestion_report_file $result_dir/reports/congestion.rpt
