# Top constraints, functional mode

source /opt/signoff/sdc.tcl

# ck_adc
create_clock -name ck_adc -period 941.176 [get_ports ck_adc]
set_clock_uncertainty -setup 28.24 [get_clocks ck_adc]
set_clock_uncertainty -hold 8 [get_clocks ck_adc]

# ck_d2 and ck_d4
set ck_d2_buffer [get_cells *u_ck_d2?u_buffer]
set ck_d4_buffer [get_cells *u_ck_d4?u_buffer]
# Define ck_d2 on the output buffer of the top's ck_d2 divider, behind its register and scan bypass.
create_generated_clock -name ck_d2 -source [get_ports ck_adc] -divide_by 2 \
    [get_pins -of_objects $ck_d2_buffer -filter "direction == output"]
# Define ck_d4 on the output buffer of the top's ck_d4 divider, behind its register and scan bypass.
create_generated_clock -name ck_d4 -source [get_ports ck_adc] -divide_by 4 \
    [get_pins -of_objects $ck_d4_buffer -filter "direction == output"]
set_clock_uncertainty -setup 56.47 [get_clocks ck_d2]
set_clock_uncertainty -hold 8 [get_clocks ck_d2]
set_clock_uncertainty -setup 112.94 [get_clocks ck_d4]
set_clock_uncertainty -hold 8 [get_clocks ck_d4]

# hclk
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# ck_pt
create_clock -name ck_pt -period 941.176 [get_ports ck_pt]
set_clock_uncertainty -setup 28.24 [get_clocks ck_pt]
set_clock_uncertainty -hold 8 [get_clocks ck_pt]

# Derates
# The kit's cells have one slow view, so on-chip variation is a flat 5% either way.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The memories have only a typical view, so they carry 10% either way.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Test controls
# Functional mode runs ck_d2 and ck_d4 from their dividers, not from the scan bypass.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode never shifts.
set_case_analysis 0 [get_ports scan_enable]

# Drivers and loads
# Timing views are written without drivers, which would otherwise count into every arc of the view.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# Samples in and corrected samples out
set ck_adc_outside [at_mean_arrival ck_adc]
set_input_delay {*}$ck_adc_outside -max 425 [get_ports adc_*]
set_input_delay {*}$ck_adc_outside -min 0 [get_ports adc_*]
set_output_delay {*}$ck_adc_outside -max 470 [get_ports out_*]
set_output_delay {*}$ck_adc_outside -min 0 [get_ports out_*]

# AHB-Lite port
set hclk_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_input_delay {*}$hclk_outside -max 2200 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 2200 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# Pass-through
set ck_pt_outside [at_mean_arrival ck_pt]
set_input_delay {*}$ck_pt_outside -max 375 [get_ports pt_in*]
set_input_delay {*}$ck_pt_outside -min 0 [get_ports pt_in*]
set_output_delay {*}$ck_pt_outside -max 375 [get_ports pt_out*]
set_output_delay {*}$ck_pt_outside -min 0 [get_ports pt_out*]

# Scan ports, a chain's port on its own clock
# Chains 0 to 53 belong to the ck_adc family, 54 to hclk and 55 to ck_pt. The tester drives and reads them
# only in shift mode, so in functional mode they get a tenth of the ck_adc period outside.
set ck_adc_scan_in {}
set ck_adc_scan_out {}
for {set chain 0} {$chain < 54} {incr chain} {
    lappend ck_adc_scan_in [get_ports "scan_in\[$chain\]"]
    lappend ck_adc_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$ck_adc_outside -max 94.118 $ck_adc_scan_in
set_input_delay {*}$ck_adc_outside -min 0 $ck_adc_scan_in
set_output_delay {*}$ck_adc_outside -max 94.118 $ck_adc_scan_out
set_output_delay {*}$ck_adc_outside -min 0 $ck_adc_scan_out
set_input_delay {*}$hclk_outside -max 94.118 [get_ports {scan_in[54]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[54]}]
set_output_delay {*}$hclk_outside -max 94.118 [get_ports {scan_out[54]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[54]}]
set_input_delay {*}$ck_pt_outside -max 94.118 [get_ports {scan_in[55]}]
set_input_delay {*}$ck_pt_outside -min 0 [get_ports {scan_in[55]}]
set_output_delay {*}$ck_pt_outside -max 94.118 [get_ports {scan_out[55]}]
set_output_delay {*}$ck_pt_outside -min 0 [get_ports {scan_out[55]}]

# Asynchronous resets
# Each reset is timed from the clock of its synchronizer, so that its path to the first stage has a bound.
set_input_delay 0 -clock ck_adc [get_ports rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]
# rst_n enters through a reset synchronizer on ck_adc, so only its delay to the first stage is bounded.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 941.176
# The synchronizer's first stage takes rst_n at any time, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# hresetn enters through a reset synchronizer on hclk, so only its delay to the first stage is bounded.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] 4000
# The synchronizer's first stage takes hresetn at any time, so it has no hold requirement.
set_false_path -hold -from [get_ports hresetn]

# hclk against the ck_adc family
# Every crossing goes through a two-flop synchronizer or a request and acknowledge handshake whose data
# is held until acknowledged, so its delay is bounded to one period of the faster side and not timed.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks {ck_adc ck_d2 ck_d4}] 941.176
# The receiving synchronizer or handshake takes the data in any cycle, so there is no hold requirement.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks {ck_adc ck_d2 ck_d4}]
# The same bound holds from the ck_adc family back to hclk.
set_max_delay -ignore_clock_latency -from [get_clocks {ck_adc ck_d2 ck_d4}] -to [get_clocks hclk] 941.176
# The receiving synchronizer or handshake takes the data in any cycle, so there is no hold requirement.
set_false_path -hold -from [get_clocks {ck_adc ck_d2 ck_d4}] -to [get_clocks hclk]

# Lane ports with ck_d4 data
set lane_load_pins [get_pins {u_lane*/ref_data* u_lane*/ref_valid u_lane*/coef_data* u_lane*/coef_addr* u_lane*/coef_wr
    u_lane*/coef_apply}]
# Each ck_d4 value stands for four ck_adc cycles, and a lane takes it only at the capture edge that
# div_phase marks, the last ck_adc edge of the ck_d4 period. The testbench assertion ck_d4_capture_in_phase
# checks that the lanes' capture enable is high only in the cycle before that edge.
set_multicycle_path 4 -setup -from [get_clocks ck_d4] -to $lane_load_pins
# The hold check goes back to the launching edge, as the lanes ignore the data at the three edges before.
set_multicycle_path 3 -hold -end -from [get_clocks ck_d4] -to $lane_load_pins

# Lane delay load pins
set lane_delay_pins [get_pins {u_lane*/dly_value* u_lane*/dly_drift* u_lane*/dly_abs u_lane*/dly_load}]
# A lane precomputes the load's steps one edge before the capture edge, three ck_adc edges after the
# ck_d4 launch. The testbench assertion delay_load_in_phase checks that this happens only when div_phase
# is 0.
set_multicycle_path 3 -setup -from [get_clocks ck_d4] -to $lane_delay_pins
# The hold check goes back to the launching edge, as the lanes ignore the data at the two edges before.
set_multicycle_path 2 -hold -end -from [get_clocks ck_d4] -to $lane_delay_pins

# Delay tracker steps
set tracker_steps [get_cells {u_delay_tracker.step_*}]
# The top's delay tracker precomputes a load's steps as the lanes do. Its step registers take the
# ck_d4 load values only in the cycles that end three and four ck_adc edges after the ck_d4 launch, and
# take the tracker's own drift otherwise. The RTL assertion steps_take_ck_d4_data_in_phase checks this
# in every bench run.
set_multicycle_path 3 -setup -from [get_clocks ck_d4] -to $tracker_steps
# The hold check goes back to the launching edge, as for the lanes' delay pins.
set_multicycle_path 2 -hold -end -from [get_clocks ck_d4] -to $tracker_steps

# Crossing copies from ck_adc into ck_d4
set crossing_copies [get_cells {u_delay_tracker.frame_index* u_delay_tracker.frame_delay* u_delay_tracker.frame_pending*
    u_delay_tracker.drift* u_delay_tracker.load_m* u_delay_tracker.apply_m* u_status_counters.g_lane*.count_copy*}]
# The delay tracker's outputs and the status counter copies change only at the edge that ends count 0,
# one ck_adc cycle before a ck_d4 edge, and next three ck_adc edges after it. The RTL assertion
# copies_change_only_at_crossing_load of each module checks this in every bench run. Setup keeps its
# one cycle, and hold is checked against that next change. The patterns also take the tracker's own
# drift, load and apply registers (the _q names), which reach no ck_d4 register. The capture words are
# left out: the same paths into the memories are timed for hold in shift mode, so they are repaired.
set_multicycle_path 3 -hold -start -from $crossing_copies -to [get_clocks ck_d4]
