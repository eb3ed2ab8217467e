# Top clock tree

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock_balance.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_start_x [expr {[[[$block findInst u_lane0] getBBox] xMin] / double($dbu)}]

# Return the flops of a divided clock, without the memories that it also clocks
proc flop_registers {clock} {
    lmap cell [clock_registers $clock {}] {
        expr {[string match fakeram* [get_property $cell ref_name]] ? [continue] : $cell}
    }
}

# Size the given buffers alike, to the cell that brings the pins' mean arrival nearest the target
# A buffer in a delay chain is a step of about 30 ps, and the last one is sized to take up the rest.
proc trim_buffers {buffers pins target cells} {
    set best ""
    set best_gap 0
    foreach cell $cells {
        foreach buffer $buffers { replace_cell [get_full_name $buffer] $cell }
        estimate_parasitics -placement
        set gap [expr {abs([mean_arrival $pins] - $target)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $cell
            set best_gap $gap
        }
    }
    foreach buffer $buffers { replace_cell [get_full_name $buffer] $best }
    detailed_placement
    estimate_parasitics -placement
    puts [format "trim: %d buffers as %s, mean arrival %.1f ps, target %.1f ps" [llength $buffers] $best [mean_arrival $pins] $target]
}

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

# Add the registers behind the lane pins that reach the lanes' ck_d2 registers
# The lanes' timing models hide their ck_d2 registers, so these pins are named in the settings.
foreach cell [get_fanin -to [get_pins -of_objects [get_cells u_lane*] -filter "name =~ $lane_divided_inputs"] \
        -startpoints_only -only_cells] {
    if {[get_full_name $cell] in [lmap register $ck_adc_registers { get_full_name $register }]} {
        lappend late_names [get_full_name $cell]
    }
}
set late_names [lsort -unique $late_names]
puts "top: [llength $late_names] of [llength $ck_adc_registers] ck_adc registers cross to a divided clock"

# Take the lanes and the dividers off the clock before the tree
# The tree builder balances a lane by the latest register in its timing model, not by the lane's own
# insertion, and it holds the top's registers back to the end of the divided trees. Both leave the
# top's registers late. The lanes and the dividers join the trunk below.
set lane_iterms {}
foreach index {0 1 2 3} {
    set pin [[$block findInst u_lane$index] findITerm $clock_port]
    lappend lane_iterms $pin
    $pin disconnect
}
set divider_iterms {}
foreach clock {ck_d2 ck_d4} {
    set divider [get_cells -filter "ref_name =~ SDF*" *u_$clock.level*]
    set pin [$block findITerm [get_full_name [get_pins -of_objects $divider -filter "is_clock"]]]
    dict set divider_iterms $clock $pin
    $pin disconnect
}

clock_tree_synthesis -max_skew $tree_max_skew -root_buf $clock_root_cell -buf_list $clock_buffer_cells

# Build each divided clock's branch again on its own, with the clock gates under it
# The tree builder balances the branch behind each divided clock's mux against the ck_adc tree, so its
# depth follows that tree's, which differed by 50 ps between two builds of one floor plan and took
# ck_d4 40 ps past its target. Built alone, the branch is no deeper than its registers need, and the
# divider's delay buffers below bring it up to its target. A clock gate's own branch is built first,
# since a branch built behind a gate in the same call is not balanced against the rest, and one left
# at the old depth comes late.
foreach clock {ck_d2 ck_d4} {
    set gate [get_cells *u_$clock?u_mux?u_gate]
    set gate_net [get_full_name [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
    set branch [get_cells -quiet clkbuf_*_$gate_net]
    if {![llength $branch]} { error "no tree buffers behind $clock's mux on $gate_net" }
    remove_buffers {*}[lmap cell $branch { get_full_name $cell }]
    set gate_net [get_full_name [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
    foreach pin [get_pins -of_objects [get_nets $gate_net] -filter "direction == input"] {
        set cell [$pin instance]
        if {![string match ICG* [get_property $cell ref_name]]} continue
        set gated_net [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
        set gated_branch [get_cells -quiet clkbuf_*_$gated_net]
        if {[llength $gated_branch]} { remove_buffers {*}[lmap buffer $gated_branch { get_full_name $buffer }] }
        set gated_net [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
        puts "top: the branch behind [get_full_name $cell] built again on $gated_net"
        clock_tree_synthesis -clk_nets $gated_net -max_skew $tree_max_skew -root_buf $clock_root_cell -buf_list $clock_buffer_cells
    }
    puts "top: $clock's branch of [llength $branch] buffers taken out, built again on $gate_net"
    clock_tree_synthesis -clk_nets $gate_net -max_skew $tree_max_skew -root_buf $clock_root_cell -buf_list $clock_buffer_cells
}

# Run a buffered trunk from the port east along the strip above the lanes
# A buffer stands next to the port and another over each lane's clock pin. The trunk is built east to
# west, so that each new buffer drives the one after it and the lane pin at its place.
set root_net [get_full_name [get_nets -of_objects [get_ports $clock_port]]]
set port_net [$block findNet $root_net]
set tree_loads [$port_net getITerms]
set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set trunk_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set stops [list [list [expr {$lane_start_x + 0.5}] {}]]
foreach pin $lane_iterms {
    set box [$pin getBBox]
    lappend stops [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $pin]
    $pin connect $port_net
}
set trunk_buffers {}
set next_input ""
set index [llength $stops]
foreach stop [lreverse $stops] {
    lassign $stop x pin
    incr index -1
    set loads {}
    if {$next_input ne ""} { lappend loads $next_input }
    if {$pin ne ""} { lappend loads [get_full_name [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]] }
    set buffer [insert_buffer -buffer_cell $clock_root_cell -load_pins $loads -location [list $x $trunk_y] \
        -buffer_name lane_trunk_$index -net_name lane_trunk_$index]
    set trunk_buffers [linsert $trunk_buffers 0 [list $x $buffer]]
    set next_input [get_full_name [get_pins -of_objects $buffer -filter "direction == input"]]
}

# Split the register tree from the trunk at the port
set tree_pins [lmap iterm $tree_loads { get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }]
set tree_entry [insert_buffer -buffer_cell $clock_delay_cell -load_pins $tree_pins \
    -location [list [expr {$lane_start_x + 0.5}] $trunk_y] -buffer_name trunk_delay_entry -net_name trunk_delay_entry]
set tree_net [get_full_name [get_nets -of_objects [get_pins -of_objects $tree_entry -filter "direction == output"]]]
detailed_placement

# Delay the register tree until the registers reach their target
estimate_parasitics -placement
set late_pins {}
set main_pins {}
foreach pin [clock_pins $ck_adc_registers] {
    if {[get_full_name [$pin instance]] in $late_names} { lappend late_pins $pin } else { lappend main_pins $pin }
}
puts [format "top: after the tree, registers %.1f ps, late branch %.1f ps" [mean_arrival $main_pins] [mean_arrival $late_pins]]
set register_target [expr {$insertion_target + [dict get $routed_gain ck_adc]}]
set root_buffers [delay_root $tree_net $main_pins $register_target $clock_delay_cell trunk_delay]
trim_buffers [lrange [concat $tree_entry $root_buffers] end end] $main_pins $register_target $trim_cells

# Bring the crossing registers onto the late branch
set late_target [expr {$register_target + $late_branch_offset}]
set late_buffers [delay_leaves $late_pins $late_target $late_branch_cell late_branch]
trim_buffers $late_buffers $late_pins $late_target $trim_cells

# Bring each lane's clock pin up to the trunk target
# A second round takes up what a lane gains once the others are buffered off the trunk.
estimate_parasitics -placement
set lane_pins [get_pins u_lane*/$clock_port]
foreach pin $lane_pins {
    puts [format "top: %s on the trunk at %.1f ps" [get_full_name $pin] [pin_arrival $pin]]
}
foreach round {1 2} {
    foreach pin $lane_pins {
        set name [string map {/ _} [get_full_name $pin]]
        set added [delay_pin [get_full_name $pin] [list $pin] $trunk_target $clock_delay_cell lane_delay_${round}_$name]
        if {[llength $added]} { trim_buffers [lrange $added end end] [list $pin] $trunk_target $trim_cells }
    }
}

# Return the trunk stop nearest to a point
proc nearest_trunk_stop {x y} {
    set best ""
    set best_distance 0
    foreach stop $::trunk_buffers {
        set distance [expr {abs([lindex $stop 0] - $x) + abs($::trunk_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $stop
            set best_distance $distance
        }
    }
    return $best
}

# Hang each divider on the trunk
# A tap buffer at the trunk keeps the wire to the divider off the trunk, which would slow the lanes
# behind it.
dict for {clock iterm} $divider_iterms {
    lassign [$iterm getAvgXY] found x y
    lassign [nearest_trunk_stop [expr {$x / $dbu}] [expr {$y / $dbu}]] stop_x stop_buffer
    set stop_net [get_full_name [get_nets -of_objects [get_pins -of_objects $stop_buffer -filter "direction == output"]]]
    $iterm connect [$block findNet $stop_net]
    set divider_clock [get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    insert_buffer -buffer_cell $clock_delay_cell -load_pins [list $divider_clock] -location [list $stop_x $trunk_y] \
        -buffer_name ${clock}_delay_tap -net_name ${clock}_delay_tap
    detailed_placement
}

# Pad the dividers' own data loads
# The pads load the divider's output, which is also the divided clock's source, so they go in before
# the divided clocks are delayed.
foreach clock {ck_d2 ck_d4} {
    pad_divider_loads [get_cells -filter "ref_name =~ SDF*" *u_$clock.level*] $divider_hold BUFx2_ASAP7_75t_R
}

# Delay each divider's clock until its registers come to the lanes' ck_d2, less the divided offset
dict for {clock iterm} $divider_iterms {
    set divider_clock [get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    set divided_pins [clock_pins [flop_registers $clock]]
    set clock_target [expr {$divided_target + $divided_offset + [dict get $routed_gain $clock]}]
    set divider_buffers [delay_pin $divider_clock $divided_pins $clock_target $clock_delay_cell ${clock}_delay]
    if {[llength $divider_buffers]} {
        trim_buffers [lrange $divider_buffers end end] $divided_pins $clock_target $trim_cells
    }

    # Size the divided clock's root buffer to take up the rest
    # A delay buffer drives only the root buffer, so its size moves the registers by a few ps at most,
    # and a gap of up to half a delay buffer (15 ps) is left. The root buffer drives the tree, and its
    # sizes move the registers by several ps each. Its present size is among those tried.
    set root_buffer [get_cells *u_$clock?u_buffer]
    trim_buffers [list $root_buffer] $divided_pins $clock_target \
        [lsort -unique [concat $trim_cells [get_property $root_buffer ref_name]]]
}

# Delay each memory's clock to the ck_d4 registers
# The tree builder gives the memories a tree of their own, ahead of the registers.
set ck_d4_pins [clock_pins [flop_registers ck_d4]]
set memory_target [mean_arrival $ck_d4_pins]
set memory_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "is_clock"]
set index 0
foreach pin $memory_pins {
    set name [string map {[ \\[ ] \\]} [get_full_name $pin]]
    delay_pin $name [list $pin] $memory_target $clock_delay_cell memory_delay_$index
    incr index
}

# Keep the balancing buffers through timing repair
set balancing {}
foreach pattern {trunk_delay* lane_trunk* lane_delay_* late_branch* ck_d2_delay* ck_d4_delay* divider_pad* memory_delay*
        *u_ck_d2?u_buffer *u_ck_d4?u_buffer} {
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
    set pins [clock_pins [flop_registers $clock]]
    puts $record [format "top_%s_ps %.1f" $clock [mean_arrival $pins]]
    puts $record [format "top_%s_span_ps %.1f %.1f" $clock {*}[arrival_span $pins]]
}
foreach pin $memory_pins {
    puts $record [format "%s_ps %.1f" [regsub -all {[^A-Za-z0-9]+} [get_full_name $pin] _] [pin_arrival $pin]]
}
close $record
puts "top clock insertion:\n[string trim [read [set channel [open $result_dir/clock_insertion.txt]]]][close $channel]"

save_stage clock_tree
