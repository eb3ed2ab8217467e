# Top power grid

source [file dirname [info script]]/load.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6 and over everything on M7
# The M7 straps are the top's supply pins and cross the lanes, which block M1 to M6.
define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the M6 to M7 cuts apart, as the default arrays break the cut spacing rule.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# Drop the M5 straps onto the memories' M4 supply pins
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_64x256} \
    -halo [list $memory_halo $memory_halo $memory_halo $memory_halo]
add_pdn_connect -grid memories -layers {M4 M5}

# Drop the M7 straps onto the lanes' M6 supply pins
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells tumaco_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

save_stage pdn
