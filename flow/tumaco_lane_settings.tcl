# Lane settings

# Libraries
set memory_macros {}
set block_libs {}
set block_lefs {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* SDFL* ICG*}

# Floorplan
set core_utilization 0.58
set core_margin 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins, west to east along the north edge
set pin_layers {M3 M5}
set pin_groups {
    frame   {frame_data* frame_valid}
    hist    {hist_out* hist_in*}
    cor     {cor_data* cor_valid}
    control {rst_n div_phase* lane_index*}
    load    {ref_data* ref_valid coef_data* coef_addr* coef_wr coef_apply dly_value* dly_drift* dly_abs dly_load}
    est     {est_valid est_eg_sum* est_eg_last* est_q_sum* est_q_last*}
    stat    {stat_skip stat_hold stat_sat}
    scan    {scan_mode scan_enable scan_in* scan_out*}
}
set clock_port ck_adc

# Routing
set signal_layers {M2 M6}
set clock_layers {M4 M6}

# Power grid
set supply_pin_layer M6

# Scan
set scan_family_ports {ck_adc {0 1 2 3 4 5 6 7 8 9 10 11}}
set scan_chain_limit 1000
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_enable
set synchronizer_first_stages {*first_stage*}

# Placement
set place_density 0.66
