# Top settings

# Libraries
set memory_macros {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
set block_libs [expr {[info exists ::env(LANE_LIB)] ? [list $::env(LANE_LIB)] : {}}]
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

# Power grid
set supply_pin_layer M7

# Scan
set scan_family_ports {ck_adc {48 49 50 51 52 53} hclk {54} ck_pt {55}}
set lane_scan_chains 12
set scan_chain_limit 1000
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_enable
set synchronizer_first_stages {*first_stage*}

# Placement
set place_density 0.60
