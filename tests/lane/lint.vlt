`verilator_config
// Scan chains are inserted after synthesis.
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/tumaco_lane.sv" -match "*'scan_in'*"
// Rounding drops the low bits of these sums.
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane_horner.sv" -match "*Bits of signal are not used*_sum'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane_error_terms.sv" -match "*Bits of signal are not used*_biased'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane_postdistorter.sv" -match "*Bits of signal are not used: 'total'*"
// Only the integer part and the top fraction bits of the lane delay select the window.
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane_delay_accumulator.sv" -match "*'lane_delay'[15:0]*"
// Fields beyond the stored profile layout read as zero and are not used.
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane_coefficient_bank.sv" -match "*'active_flat'*"
