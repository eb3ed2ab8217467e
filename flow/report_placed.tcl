# Placed timing report

estimate_parasitics -placement

set reports $result_dir/reports
file mkdir $reports
report_wns > $reports/wns.txt
report_tns > $reports/tns.txt
report_worst_slack -min > $reports/hold.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/hold_ends.txt
report_failing_paths -format tsv -max_count 200 -file $reports/failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
check_setup -verbose > $reports/check_setup.txt

# Count the buffers and inverters that feed the scan flops' enables
set enable_buffers 0
set seen {}
set frontier [list [[ord::get_db_block] findNet $scan_enable_port]]
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            incr enable_buffers
            lappend frontier [[$inst findITerm Y] getNet]
        }
    }
}

# Count cells by threshold, against the leakage budget
set thresholds [dict create R 0 L 0 SL 0]
set logic_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        dict incr thresholds $vt
        incr logic_cells
    }
}

# Measure utilization, spares and taps included, over the core less its blocks and SRAMs
set spare_cells 0
set cell_area 0.0
set core [[ord::get_db_block] getCoreArea]
set free_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin])}]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set free_area [expr {$free_area - double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[string match spare_* [$inst getName]]} { incr spare_cells }
}

set summary [open $reports/summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
puts $summary "scan_enable_buffers $enable_buffers"
puts $summary "cells $logic_cells"
puts $summary "spare_cells $spare_cells"
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $free_area}]]
dict for {vt count} $thresholds {
    puts $summary [format "cells_%s_pct %.1f" [dict get {R rvt L lvt SL slvt} $vt] [expr {100.0 * $count / max($logic_cells, 1)}]]
}
close $summary
puts "placed timing: [join [split [string trim [read [set channel [open $reports/summary.txt]]][close $channel]] \n] {, }]"
