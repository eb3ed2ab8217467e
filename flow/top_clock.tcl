# Top clock tree

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock_balance.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
set block [ord::get_db_block]

# Read the lane's own insertion, measured on its routed layout
set channel [open $::env(LANE_INSERTION)]
set lane_record [read $channel]
close $channel
if {![regexp -line {^ck_adc_ps ([0-9.]+)} $lane_record -> lane_insertion] ||
    ![regexp -line {^ck_d2_ps ([0-9.]+)} $lane_record -> lane_ck_d2]} {
    error "no insertion in $::env(LANE_INSERTION)"
}
set trunk_target [expr {$insertion_target - $lane_insertion}]
set divided_target [expr {$trunk_target + $lane_ck_d2}]
puts [format "top: lane insertion %.1f ps, trunk target %.1f ps, divided clocks %.1f ps" \
    $lane_insertion $trunk_target $divided_target]

# Find the crossing registers before the tree changes any net
set ck_adc_registers [clock_registers ck_adc {ck_d2 ck_d4}]
set divided_registers [concat [clock_registers ck_d2 {}] [clock_registers ck_d4 {}]]
set late_names [lmap cell [crossing_registers $ck_adc_registers $divided_registers] { get_full_name $cell }]
puts "top: [llength $late_names] of [llength $ck_adc_registers] ck_adc registers cross to a divided clock"

# Take the memories off the clock before the tree
# The tree builder would put them on one tree with the lanes, well ahead of the registers.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $memory_macros} continue
    set pin [$inst findITerm clk]
    dict set memory_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

clock_tree_synthesis -max_skew $tree_max_skew -root_buf $clock_root_cell -buf_list $clock_buffer_cells

# Measure each group against its target
estimate_parasitics -placement
set late_pins {}
set main_pins {}
foreach pin [clock_pins $ck_adc_registers] {
    if {[get_full_name [$pin instance]] in $late_names} { lappend late_pins $pin } else { lappend main_pins $pin }
}
set lane_pins [get_pins u_lane*/$clock_port]
puts [format "top: after the tree, registers %.1f ps, lane pins %.1f ps" [mean_arrival $main_pins] [mean_arrival $lane_pins]]

# Delay the whole tree from the port until the earlier group reaches its target
set register_gap [expr {$insertion_target - [mean_arrival $main_pins]}]
set lane_gap [expr {$trunk_target - [mean_arrival $lane_pins]}]
set root_net [get_full_name [get_nets -of_objects [get_ports $clock_port]]]
if {$register_gap < $lane_gap} {
    delay_root $root_net $main_pins $insertion_target $clock_delay_cell trunk_delay
} else {
    delay_root $root_net $lane_pins $trunk_target $clock_delay_cell trunk_delay
}

# Bring each lane's clock pin up to the trunk target
foreach pin $lane_pins {
    set name [string map {/ _} [get_full_name $pin]]
    delay_pin [get_full_name $pin] [list $pin] $trunk_target $clock_delay_cell lane_delay_$name
}

# Bring the top's own registers up to the target, and the crossing ones onto the late branch
delay_leaves $main_pins $insertion_target $late_branch_cell register_delay
delay_leaves $late_pins [expr {$insertion_target + $late_branch_offset}] $late_branch_cell late_branch

# Delay each divider's clock until its registers meet the lanes' ck_d2
foreach clock {ck_d2 ck_d4} {
    set divider [get_cells -filter "ref_name =~ SDF*" *u_$clock.level*]
    set divider_clock [get_full_name [get_pins -of_objects $divider -filter "is_clock"]]
    delay_pin $divider_clock [clock_pins [clock_registers $clock {}]] $divided_target $clock_delay_cell ${clock}_delay
}

# Pad the dividers' own data loads
foreach clock {ck_d2 ck_d4} {
    pad_divider_loads [get_cells -filter "ref_name =~ SDF*" *u_$clock.level*] $divider_hold BUFx2_ASAP7_75t_R
}

# Hang the memories on the nearest leaf of the ck_d4 register tree
set leaves [dict create]
foreach pin [clock_pins [clock_registers ck_d4 {}]] {
    set net [[$block findITerm [get_full_name $pin]] getNet]
    dict set leaves [$net getName] $net
}
dict for {name net_name} $memory_clocks {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set best ""
    set best_distance 0
    dict for {leaf net} $leaves {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - [$box xMin]) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    [$inst findITerm clk] connect $best
    puts [format "top: %s clocked from %s, %.1f um away" $name [$best getName] [expr {$best_distance / 1000.0}]]
}

# Keep the balancing buffers through timing repair
set balancing {}
foreach pattern {trunk_delay* lane_delay_* register_delay* late_branch* ck_d2_delay* ck_d4_delay* divider_pad*} {
    lappend balancing {*}[get_cells -quiet $pattern]
}
set_dont_touch $balancing
detailed_placement
check_placement

# Record the insertion of each group
estimate_parasitics -placement
set record [open $result_dir/clock_insertion.txt w]
puts $record [format "top_ck_adc_ps %.1f" [mean_arrival $main_pins]]
puts $record [format "top_ck_adc_span_ps %.1f %.1f" {*}[arrival_span $main_pins]]
puts $record [format "top_late_branch_ps %.1f" [mean_arrival $late_pins]]
puts $record [format "top_late_branch_span_ps %.1f %.1f" {*}[arrival_span $late_pins]]
foreach pin $lane_pins {
    puts $record [format "%s_ps %.1f" [string map {/ _} [get_full_name $pin]] [pin_arrival $pin]]
}
foreach clock {ck_d2 ck_d4} {
    set pins [clock_pins [clock_registers $clock {}]]
    puts $record [format "top_%s_ps %.1f" $clock [mean_arrival $pins]]
    puts $record [format "top_%s_span_ps %.1f %.1f" $clock {*}[arrival_span $pins]]
}
close $record
puts "top clock insertion:\n[string trim [read [set channel [open $result_dir/clock_insertion.txt]]]][close $channel]"

save_stage clock_tree
