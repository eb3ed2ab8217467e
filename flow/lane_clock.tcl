# Lane clock tree

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock_balance.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# Find the crossing registers before the tree changes any net
# The ck_adc side also takes the registers behind the ck_d4 data ports, which the top launches on ck_d4.
set ck_adc_registers [clock_registers ck_adc ck_d2]
set ck_d2_registers [clock_registers ck_d2 {}]
set late_registers [crossing_registers $ck_adc_registers $ck_d2_registers]
set own [dict create]
foreach cell $ck_adc_registers { dict set own [get_full_name $cell] 1 }
foreach cell [get_fanout -from [get_ports {ref_* coef_* dly_*}] -endpoints_only -only_cells] {
    if {[dict exists $own [get_full_name $cell]]} { lappend late_registers $cell }
}
set late_names [lsort -unique [lmap cell $late_registers { get_full_name $cell }]]
set early_registers [crossing_registers $ck_d2_registers $ck_adc_registers]
puts "lane: [llength $late_names] of [llength $ck_adc_registers] ck_adc registers cross to ck_d2 or ck_d4,\
    [llength $early_registers] of [llength $ck_d2_registers] ck_d2 registers cross to ck_adc"

# Build the tree
clock_tree_synthesis -max_skew $tree_max_skew -root_buf $clock_root_cell -buf_list $clock_buffer_cells

# Measure the lane's own insertion on the registers that stay on the main tree
estimate_parasitics -placement
set ck_d2_pins [clock_pins $ck_d2_registers]
set late_pins {}
set main_pins {}
foreach pin [clock_pins $ck_adc_registers] {
    if {[get_full_name [$pin instance]] in $late_names} { lappend late_pins $pin } else { lappend main_pins $pin }
}
set insertion [mean_arrival $main_pins]
puts [format "lane: insertion P_lane %.1f ps over %d registers" $insertion [llength $main_pins]]

# Put the ck_adc registers that cross to a divided clock on a late branch
# Where every register behind a clock gate is late, the delay goes ahead of the gate, so that the
# gate's enable gains the time too.
set late_gates {}
set gated_pins {}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    set gate_output [get_pins -of_objects $gate -filter "direction == output"]
    set sinks [clock_sinks_below [get_full_name [get_nets -of_objects $gate_output]]]
    if {[llength $sinks] && [llength [lmap pin $sinks { expr {[get_full_name [$pin instance]] in $late_names ? [continue] : 1} }]] == 0} {
        lappend late_gates [get_full_name [get_pins -of_objects $gate -filter "is_clock"]]
        lappend gated_pins {*}[lmap pin $sinks { get_full_name $pin }]
    }
}
set leaf_pins [lmap pin $late_pins { expr {[get_full_name $pin] in $gated_pins ? [continue] : $pin} }]
puts "lane: [llength $late_gates] clock gates with [llength $gated_pins] late registers, [llength $leaf_pins] late registers on leaves"
foreach gate_pin $late_gates {
    insert_buffer -buffer_cell $late_branch_cell -load_pins [list $gate_pin] -buffer_name late_gate -net_name late_gate
}
detailed_placement
set late_buffers [delay_leaves $leaf_pins [expr {$insertion + $late_branch_offset}] $late_branch_cell late_branch]

# Delay the divider's clock until the ck_d2 registers reach their target
# The tree builder puts the divider early to balance ck_d2 with ck_adc. Delaying the divider instead of
# the ck_d2 tree also leaves its next_level input more of the period.
set divider_clock [get_full_name [get_pins -of_objects [get_cells $divider_registers] -filter "is_clock"]]
delay_pin $divider_clock $ck_d2_pins [expr {$insertion + $ck_d2_offset}] $clock_delay_cell ck_d2_delay

# Pad the divider's own data loads
pad_divider_loads [get_cells $divider_registers] $divider_hold BUFx2_ASAP7_75t_R

# Keep the balancing buffers through timing repair
set_dont_touch [get_cells {late_gate* late_branch* ck_d2_delay* divider_pad*}]
detailed_placement
check_placement

# Record the insertion of each group
estimate_parasitics -placement
set insertion [mean_arrival $main_pins]
set record [open $result_dir/clock_insertion.txt w]
puts $record [format "lane_ck_adc_ps %.1f" $insertion]
puts $record [format "lane_ck_adc_span_ps %.1f %.1f" {*}[arrival_span $main_pins]]
puts $record [format "lane_late_branch_ps %.1f" [mean_arrival $late_pins]]
puts $record [format "lane_late_branch_span_ps %.1f %.1f" {*}[arrival_span $late_pins]]
puts $record [format "lane_ck_d2_ps %.1f" [mean_arrival $ck_d2_pins]]
puts $record [format "lane_ck_d2_span_ps %.1f %.1f" {*}[arrival_span $ck_d2_pins]]
puts $record "late_branch_buffers [llength [get_cells {late_gate* late_branch*}]]"
puts $record "ck_d2_delay_buffers [llength [get_cells ck_d2_delay*]]"
close $record
puts "lane clock insertion:\n[string trim [read [set channel [open $result_dir/clock_insertion.txt]]]][close $channel]"

save_stage clock_tree
