# Lane constraints, functional mode

source /opt/signoff/sdc.tcl

# ck_adc
create_clock -name ck_adc -period 941.176 [get_ports ck_adc]
set_clock_uncertainty -setup 28.24 [get_clocks ck_adc]
set_clock_uncertainty -hold 8 [get_clocks ck_adc]

# ck_d2
set ck_d2_buffer [get_cells u_ck_d2?u_buffer]
# Define ck_d2 on the output buffer of the lane's divider, behind its register and scan bypass.
create_generated_clock -name ck_d2 -source [get_ports ck_adc] -divide_by 2 \
    [get_pins -of_objects $ck_d2_buffer -filter "direction == output"]
set_clock_uncertainty -setup 56.47 [get_clocks ck_d2]
set_clock_uncertainty -hold 8 [get_clocks ck_d2]

# Derates
# The kit's cells have one slow view, so on-chip variation is a flat 5% either way.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Functional mode runs ck_d2 from its divider, not from the scan bypass.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode never shifts.
set_case_analysis 0 [get_ports scan_enable]

# Drivers and loads
# Timing views are written without drivers, which would otherwise count into every arc of the view.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2.0 [all_outputs]

# Ports on ck_adc
# Every lane port has a register on both sides, with only the top's buffers between them.
# The top's register and wiring take 60% of the period, the lane's own wiring the rest.
set ck_adc_outside [at_mean_arrival ck_adc]
set ck_adc_inputs [get_ports {rst_n div_phase* frame_data* frame_valid hist_in* scan_in*}]
set ck_adc_outputs [get_ports {hist_out* cor_data* cor_valid stat_skip stat_hold stat_sat scan_out*}]
set_input_delay {*}$ck_adc_outside -max 564.706 $ck_adc_inputs
set_input_delay {*}$ck_adc_outside -min 0 $ck_adc_inputs
set_output_delay {*}$ck_adc_outside -max 564.706 $ck_adc_outputs
set_output_delay {*}$ck_adc_outside -min 0 $ck_adc_outputs

# Lane index
# The top ties lane_index to a constant, so it gets only a tenth of the period outside.
set_input_delay {*}$ck_adc_outside -max 94.118 [get_ports lane_index*]
set_input_delay {*}$ck_adc_outside -min 0 [get_ports lane_index*]

# Ports with ck_d4 data
# The top launches them on ck_d4, whose edges fall on ck_adc edges, so they are timed from ck_adc.
# The top's side takes 60% of the ck_d4 period.
set load_inputs [get_ports {ref_data* ref_valid coef_data* coef_addr* coef_wr coef_apply}]
set_input_delay {*}$ck_adc_outside -max 2258.824 $load_inputs
set_input_delay {*}$ck_adc_outside -min 0 $load_inputs

# Each ck_d4 value stands for four ck_adc cycles, and the lane takes it only at the capture edge that
# div_phase marks, the last ck_adc edge of the ck_d4 period. The testbench assertion ck_d4_capture_in_phase
# checks that the capture enable is high only in the cycle before that edge.
set_multicycle_path 4 -setup -from $load_inputs
# The hold check goes back to the launching edge, as the lane ignores the data at the three edges before.
set_multicycle_path 3 -hold -from $load_inputs

# Delay load ports
# The accumulator precomputes the load's steps one edge before the capture edge, so the delay load is
# taken three ck_adc edges after its ck_d4 launch. The top's side takes 40% of those three cycles.
set delay_inputs [get_ports {dly_value* dly_drift* dly_abs dly_load}]
set_input_delay {*}$ck_adc_outside -max 1129.412 $delay_inputs
set_input_delay {*}$ck_adc_outside -min 0 $delay_inputs

# The testbench assertion delay_load_in_phase checks that the step registers take a load only in the
# cycle before that edge, when div_phase is 0, and the load registers at the capture edge after it.
set_multicycle_path 3 -setup -from $delay_inputs
# The hold check goes back to the launching edge, as the lane ignores the data at the two edges before.
set_multicycle_path 2 -hold -from $delay_inputs

# Ports on ck_d2
# Estimator terms leave on the lane's ck_d2 registers for the top's ck_d2 registers.
set ck_d2_outside [at_mean_arrival ck_d2]
set ck_d2_outputs [get_ports {est_valid est_eg_sum* est_eg_last* est_q_sum* est_q_last*}]
set_output_delay {*}$ck_d2_outside -max 1129.412 $ck_d2_outputs
set_output_delay {*}$ck_d2_outside -min 0 $ck_d2_outputs
