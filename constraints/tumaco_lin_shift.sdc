# Top constraints, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clocks
# The layout's last hold repair in shift mode reads these constraints with the functional period, so
# that the buffers it adds keep the functional one-cycle budgets of the same paths. Sign-off and the
# other steps read the tester's 10 ns.
set shift_period [expr {[info exists ::shift_period] ? $::shift_period : 10000}]
create_clock -name ck_adc -period $shift_period [get_ports ck_adc]
create_clock -name hclk -period $shift_period [get_ports hclk]
create_clock -name ck_pt -period $shift_period [get_ports ck_pt]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
# Shift mode bypasses the dividers, so the whole ck_adc family runs on ck_adc.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
# Timing views are written without drivers, which would otherwise count into every arc of the view.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# Ports, each on its own clock, with 60% of the period outside
set ck_adc_outside [at_mean_arrival ck_adc]
set hclk_outside [at_mean_arrival hclk]
set ck_pt_outside [at_mean_arrival ck_pt]
set ck_adc_inputs [get_ports {adc_* scan_enable}]
set ck_adc_outputs [get_ports out_*]
for {set chain 0} {$chain < 54} {incr chain} {
    lappend ck_adc_inputs [get_ports "scan_in\[$chain\]"]
    lappend ck_adc_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$ck_adc_outside -max [expr {0.6 * $shift_period}] $ck_adc_inputs
set_input_delay {*}$ck_adc_outside -min 0 $ck_adc_inputs
set_output_delay {*}$ck_adc_outside -max [expr {0.6 * $shift_period}] $ck_adc_outputs
set_output_delay {*}$ck_adc_outside -min 0 $ck_adc_outputs
set hclk_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready scan_in[54]}]
set hclk_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp scan_out[54]}]
set_input_delay {*}$hclk_outside -max [expr {0.6 * $shift_period}] $hclk_inputs
set_input_delay {*}$hclk_outside -min 0 $hclk_inputs
# Scan enable reaches the hclk chain too.
set_input_delay {*}$hclk_outside -max [expr {0.6 * $shift_period}] -add_delay [get_ports scan_enable]
set_input_delay {*}$hclk_outside -min 0 -add_delay [get_ports scan_enable]
set_output_delay {*}$hclk_outside -max [expr {0.6 * $shift_period}] $hclk_outputs
set_output_delay {*}$hclk_outside -min 0 $hclk_outputs
set_input_delay {*}$ck_pt_outside -max [expr {0.6 * $shift_period}] [get_ports {pt_in* scan_in[55]}]
set_input_delay {*}$ck_pt_outside -min 0 [get_ports {pt_in* scan_in[55]}]
# Scan enable reaches the ck_pt chain too.
set_input_delay {*}$ck_pt_outside -max [expr {0.6 * $shift_period}] -add_delay [get_ports scan_enable]
set_input_delay {*}$ck_pt_outside -min 0 -add_delay [get_ports scan_enable]
set_output_delay {*}$ck_pt_outside -max [expr {0.6 * $shift_period}] [get_ports {pt_out* scan_out[55]}]
set_output_delay {*}$ck_pt_outside -min 0 [get_ports {pt_out* scan_out[55]}]

# Asynchronous resets
# Each reset is timed from the clock of its synchronizer, so that its path to the first stage has a bound.
set_input_delay 0 -clock ck_adc [get_ports rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]
# rst_n enters through a reset synchronizer on ck_adc, so only its delay to the first stage is bounded.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $shift_period
# The synchronizer's first stage takes rst_n at any time, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# hresetn enters through a reset synchronizer on hclk, so only its delay to the first stage is bounded.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] $shift_period
# The synchronizer's first stage takes hresetn at any time, so it has no hold requirement.
set_false_path -hold -from [get_ports hresetn]

# hclk against ck_adc
# The shift clocks come from the tester unrelated to each other, and every functional crossing goes
# through a synchronizer or a held handshake, so its delay is bounded to one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks ck_adc] $shift_period
# The receiving synchronizer or handshake takes the data in any cycle, so there is no hold requirement.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks ck_adc]
# The same bound holds from ck_adc back to hclk.
set_max_delay -ignore_clock_latency -from [get_clocks ck_adc] -to [get_clocks hclk] $shift_period
# The receiving synchronizer or handshake takes the data in any cycle, so there is no hold requirement.
set_false_path -hold -from [get_clocks ck_adc] -to [get_clocks hclk]
