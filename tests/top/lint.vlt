`verilator_config

// The top keeps the full AHB-Lite input set. Bursts and protection need no
// handling because every beat is served as a transfer of its own, and SEQ is
// served like NONSEQ.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/tumaco_lin.sv" -match "*ahb_hburst*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/tumaco_lin.sv" -match "*ahb_hprot*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/ahb_slave.sv" -match "*ahb_htrans*"

// Scan chains are stitched after synthesis, so the scan ports are open here.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/tumaco_lin.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/tumaco_lin.sv" -match "*lane_scan_out*"

// Range checks read only the two integer bits of a full-width sum.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/window_control.sv" -match "*window_end*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/training_control.sv" -match "*load_reach*"

// The step counter's low bits select the slice, not the word.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/profile_loader.sv" -match "*issue*"

// The divider register is written with a blocking assignment on purpose, so
// that divided-clock registers sample clk_in registers as the hardware does.
lint_off -rule BLKSEQ -file "*rtl/common/clock_divider.sv"
