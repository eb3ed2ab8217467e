# Lane constraints, scan shift mode

source /opt/signoff/sdc.tcl

# ck_adc at the shift rate
create_clock -name ck_adc -period 10000 [get_ports ck_adc]
set_clock_uncertainty -setup 300 [get_clocks ck_adc]
set_clock_uncertainty -hold 8 [get_clocks ck_adc]

# Derates
# The kit's cells have one slow view, so on-chip variation is a flat 5% either way.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Shift mode bypasses the divider, so every lane register runs on ck_adc.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
# Timing views are written without drivers, which would otherwise count into every arc of the view.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2.0 [all_outputs]

# Ports on ck_adc
# The top's side takes 60% of the period, as in functional mode.
set ck_adc_outside [at_mean_arrival ck_adc]
set ck_adc_inputs [get_ports {rst_n div_phase* lane_index* scan_enable scan_in* frame_data* frame_valid hist_in*
    ref_data* ref_valid coef_data* coef_addr* coef_wr coef_apply dly_value* dly_drift* dly_abs dly_load}]
set_input_delay {*}$ck_adc_outside -max 6000 $ck_adc_inputs
set_input_delay {*}$ck_adc_outside -min 0 $ck_adc_inputs
set_output_delay {*}$ck_adc_outside -max 6000 [all_outputs]
set_output_delay {*}$ck_adc_outside -min 0 [all_outputs]
