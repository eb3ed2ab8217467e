# Detailed placement

source [file dirname [info script]]/load.tcl

estimate_parasitics -placement

# Buffer the ports
buffer_ports

# Give scan enable a root buffer and a tree
# Case analysis holds scan enable in functional mode, so buffer_ports and repair pass it by unless told.
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets $scan_enable_port] -buffer_name ${scan_enable_port}_root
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
