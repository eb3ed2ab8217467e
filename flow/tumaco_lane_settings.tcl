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

# Clock tree
# The ck_adc registers that exchange data with a divided clock sit a late branch behind the lane's
# insertion, and the ck_d2 tree sits behind it by less than the 119 ps between the insertion targets,
# so that every crossing pair stays within the skew limit.
set tree_max_skew 30
set divider_registers {u_ck_d2.level*}
set clock_root_cell BUFx12f_ASAP7_75t_R
set clock_buffer_cells {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_delay_cell BUFx4_ASAP7_75t_R
set late_branch_cell BUFx8_ASAP7_75t_R
set late_branch_offset 30
set ck_d2_offset 95
set divider_hold 60

# Timing repair
# Hold inside the lane reads a few ps worse in flat timing than alone, so the lane keeps that in hand.
set setup_margin 10
set hold_margin 10

# Global route
set routing_adjustment 0.25

# Fill
set fill_cells {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

# Power grid
set supply_pin_layer M6

# Scan
set scan_family_ports {ck_adc {0 1 2 3 4 5 6 7 8 9 10 11}}
set scan_chain_limit 1000
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_enable

# Scan enable tree
# Leaves drive at most 16 scan enables within 20 um and upper buffers at most 8 loads. No wire runs longer
# than 50 um without a repeater, because the kit's wires (32 ohm/um) slow a long net more than its load does.
set scan_enable_tree {leaf_fanout 16 leaf_span 20 upper_fanout 8 root_fanout 8 wire 50 delay_cells 0}

set synchronizer_first_stages {*first_stage*}

# Spare cells
# Each group holds the mix below and a tie cell for its inputs. AO22 with one of the inverters stands in
# for a 2:1 mux, which the kit lacks. The lattice pitch is a ninth of the lane pitch (117.936 um), so the
# top's lattice runs on through the lane copies, and every cell is within spare_reach of a group.
set spare_mix {
    inverter      {INVx1_ASAP7_75t_R 2}
    nand          {NAND2x1_ASAP7_75t_R 2}
    nor           {NOR2x1_ASAP7_75t_R 2}
    and_or_invert {AOI21x1_ASAP7_75t_R 1}
    or_and_invert {OAI21x1_ASAP7_75t_R 1}
    and_or        {AO22x1_ASAP7_75t_R 1}
    register      {SDFHx1_ASAP7_75t_R 1}
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_pitch 13.104
set spare_reach 15.0

# Placement
set place_density 0.66
