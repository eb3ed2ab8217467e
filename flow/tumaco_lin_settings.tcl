# Top settings

# Libraries
set memory_macros {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
set block_libs {}
if {[info exists ::env(LANE_VIEWS)]} {
    foreach view_corner {slow typical fast} {
        dict set block_libs $view_corner $::env(LANE_VIEWS)/tumaco_lane_$view_corner.lib
    }
}
set block_lefs [expr {[info exists ::env(LANE_LEF)] ? [list $::env(LANE_LEF)] : {}}]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* SDFL* ICG*}

# Floorplan
set aspect_ratio 2.2
set lane_channel 12.0
set memory_halo 2.0
set lane_clearance 4.0
set north_clearance 4.0
set port_margin 10.0
set first_stage_bands 8
set first_stage_width 7.0
set core_margin 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_hor_layers {M4 M6}
set pin_ver_layers {M3 M5 M7}
set mouth_layers {M3 M5 M7}
set clock_port ck_adc

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# Clock tree
# Every lane register and the top's own land at the insertion target from the ck_adc port. The trunk
# gives each lane's clock pin the target less the lane's own insertion, and the divided clocks follow
# the lanes' ck_d2.
set insertion_target 595
set tree_max_skew 30
set divider_registers {*u_ck_d?.level*}
set clock_root_cell BUFx12f_ASAP7_75t_R
set clock_buffer_cells {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_delay_cell BUFx4_ASAP7_75t_R
set trim_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set late_branch_cell BUFx8_ASAP7_75t_R
set late_branch_offset 30
set lane_divided_inputs rst_n
# The top's own trees come out faster once routed and extracted than the placement estimate shows:
# about 25 ps on ck_adc, 28 ps on ck_d2 and 28 to 35 ps on ck_d4. The ck_adc and ck_d2 targets are
# raised by their gain. The ck_d4 target is raised by 30 ps, which puts its routed registers at about
# 672 to 695 ps: above the window's 664 ps floor, and under the 700 ps that keeps every pair with the
# lanes' late crossing registers (600 ps and later) within the 100 ps crossing skew. A larger ck_adc
# raise took the input port registers over their window after the functional ECO's port clock
# buffers, a smaller one the reset synchronizer under it.
set routed_gain {ck_adc 25 ck_d2 28 ck_d4 30}
# The top's divided registers sit this far under the lanes' ck_d2, toward the ck_adc registers that they
# exchange data with (R11). In run T5 ck_d4 stood at 696 ps and its pairs with the earliest lane's
# coefficient registers reached 102.9 ps. At 10 ps under, ck_d4 came 2 ps above the 664 ps floor of its
# window, with pairs of 77 ps. At 5 ps under, with ck_d4 trimmed by its root buffer, it stood at 674 to
# 692 ps and the worst pair at 85.8 ps, routed and extracted.
set divided_offset -5
set divider_hold 60

# Timing repair
set setup_margin 10
set hold_margin 5

# Global route
set routing_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.15 M6 0.15 M7 0.15}

# Fill
set fill_cells {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

# Power grid
set supply_pin_layer M7

# Scan
set scan_family_ports {ck_adc {48 49 50 51 52 53} hclk {54} ck_pt {55}}
set lane_scan_chains 12
set scan_chain_limit 1000
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_enable

# Scan enable tree
# Leaves drive at most 16 scan enables within 20 um and upper buffers at most 8 loads. No wire runs longer
# than 50 um without a repeater, because the kit's wires (32 ohm/um) slow a long net more than its load does.
# The lanes join at the root, since each adds its own tree, and the top's own tree follows a branch.
# The delay chains ahead of the root and on the branch meet shift-mode hold from the ck_pt launch at
# FF, which the specification's scan enable section derives.
set scan_enable_tree {leaf_fanout 16 leaf_span 20 upper_fanout 8 root_fanout 8 wire 50 delay_cells 10 branch_delay_cells 4}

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
# The top's logic fills about a tenth of its free rows, and at a density of 0.60 the estimator packed
# the strip above the channel, where the lane buses and the pass-through cross.
set place_density 0.35
