# Stage timing report at each corner

set reports $result_dir/reports
file mkdir $reports

# Check that the scan enable tree is as built
# From the port, every buffer and inverter must be a kept tree cell on a kept net, and every tree cell
# must be reached, so that a repair that added, removed or freed a cell on the tree stops the stage.
set stage_block [ord::get_db_block]
set tree_count [odb::dbIntProperty_find $stage_block scan_enable_tree_cells]
if {$tree_count eq "NULL"} { error "the database has no scan enable tree" }
set tree_reached 0
set tree_nets [list [$stage_block findNet $scan_enable_port]]
while {[llength $tree_nets]} {
    set tree_net [lindex $tree_nets 0]
    set tree_nets [lrange $tree_nets 1 end]
    if {![$tree_net isDoNotTouch]} { error "scan enable net [$tree_net getName] is no longer kept from repair" }
    foreach iterm [$tree_net getITerms] {
        set tree_inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$tree_inst getMaster] getName]]} continue
        if {![string match scan_enable_tree_* [$tree_inst getName]] || ![$tree_inst isDoNotTouch]} {
            error "[$tree_inst getName] on scan enable net [$tree_net getName] is no kept tree cell"
        }
        incr tree_reached
        lappend tree_nets [[$tree_inst findITerm Y] getNet]
    }
}
if {$tree_reached != [$tree_count getValue]} {
    error "scan enable reaches $tree_reached tree cells, not the [$tree_count getValue] built"
}

set summary [open $reports/summary.txt w]
foreach report_corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -scenes $report_corner] : {}}]
    foreach {check delay} {setup max hold min} {
        set worst ""
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -path_delay $delay {*}$corner_option -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e6] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        if {$worst eq ""} { error "no $check paths at the $report_corner corner" }
        puts $summary [format "%s_%s_wns_ps %.1f" $report_corner $check [expr {min($worst, 0.0)}]]
        puts $summary [format "%s_%s_worst_slack_ps %.1f" $report_corner $check $worst]
        puts $summary [format "%s_%s_tns_ps %.1f" $report_corner $check $total]
        puts $summary [format "%s_%s_failing_endpoints %d" $report_corner $check $failing]
        report_checks -path_delay $delay {*}$corner_option -group_path_count 5 -fields {slew cap fanout} -digits 1 \
            > $reports/${report_corner}_${check}_paths.txt
        report_checks -path_delay $delay {*}$corner_option -group_path_count 50 -format end \
            > $reports/${report_corner}_${check}_ends.txt
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
puts $summary "scan_enable_tree_cells $tree_reached"
close $summary
puts "timing: [join [split [string trim [read [set channel [open $reports/summary.txt]]]][close $channel] \n] {, }]"
