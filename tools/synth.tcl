# Synthesis of one level

# Arguments: top module, result folder, constraints, source list, black boxes
lassign $argv top result_dir sdc_file source_list black_boxes
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
file mkdir $result_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Read the slow corner in all three thresholds
foreach vt {RVT LVT SLVT} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# Read the memories last, so the cells set the units
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Bar cells the layout cannot use
# DFFHQx4 and the set/reset flop have no scan twin, so every register must map to DFFHQN.
# Scan flops and clock gates come only from the scan swap and the RTL wrappers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* SDF* ICG*}

# Read the sources
set sources {}
set list_channel [open $source_list]
foreach line [split [read $list_channel] \n] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list_channel
set box_options {}
foreach box $black_boxes { lappend box_options -blackbox $box }
read_rtl -top $top {*}$box_options $sources

# Keep registers as written, in their own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constrain at the full clock
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high -stages $result_dir/stages

# Write the netlist and reports
write_netlist $result_dir/$top.v
write_register_record $result_dir/registers.tsv
report_results > $result_dir/results.txt
report_estimate -path_count 4 > $result_dir/estimate.txt
report_cell_usage > $result_dir/cell_usage.txt
report_checks -path_count 20 > $result_dir/paths.txt

# Count cells by threshold
set counts [dict create RVT 0 LVT 0 SLVT 0 other 0]
set total 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    switch -glob -- $master {
        *_ASAP7_75t_R  { dict incr counts RVT }
        *_ASAP7_75t_L  { dict incr counts LVT }
        *_ASAP7_75t_SL { dict incr counts SLVT }
        default        { dict incr counts other }
    }
    incr total
}
set report [open $result_dir/threshold_mix.txt w]
puts $report "cells $total"
dict for {vt count} $counts {
    puts $report [format "%-6s %7d %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
close $report
puts "threshold mix: $counts of $total cells"
