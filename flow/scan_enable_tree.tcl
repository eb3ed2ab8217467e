# Scan enable tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Tree shape from the level's settings
set tree_shape $scan_enable_tree
set leaf_cell BUFx8_ASAP7_75t_R
set leaf_inverter INVx8_ASAP7_75t_R
set upper_cell BUFx12f_ASAP7_75t_R
set repeater_cell BUFx12f_ASAP7_75t_R
set delay_cell BUFx4_ASAP7_75t_R
set larger_cells {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R INVx8_ASAP7_75t_R INVx11_ASAP7_75t_R INVx13_ASAP7_75t_R}
set slew_target 80

set tree_cells 0
set tree_nets {}

# Find a pin's place in um
proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# Place a new cell and return it
proc new_cell {master_name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master_name] [format "scan_enable_tree_%d" $::tree_cells]]
    incr ::tree_cells
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Make a new net and return it
proc new_net {} {
    set net [odb::dbNet_create $::block [format "scan_enable_tree_net_%d" [llength $::tree_nets]]]
    lappend ::tree_nets $net
    return $net
}

# Split items {x y pin} into groups of at most fanout items, each within span um when given
# Each cut halves the wider side at the count that keeps the groups even.
proc split_groups {items fanout {span 0}} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $items]
    if {$count <= $fanout && ($span == 0 || $width + $height <= $span)} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set groups [expr {max(2, int(ceil($count / double($fanout))))}]
    set cut [expr {max(1, int(round($count * floor($groups / 2.0) / $groups)))}]
    concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $fanout $span] \
        [split_groups [lrange $sorted $cut end] $fanout $span]
}

# Drive each group from a new cell at its centre and return the cells' inputs as items
proc drive_groups {groups master_name} {
    set inputs {}
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
        set cell [new_cell $master_name $x $y]
        set net [new_net]
        [$cell findITerm Y] connect $net
        foreach item $group { [lindex $item 2] connect $net }
        lappend inputs [list $x $y [$cell findITerm A]]
    }
    return $inputs
}

# Collect the sinks of scan enable with their polarity, and take out the buffers on the way
# Synthesis buffered scan enable for fanout, and some SRAM gates take it through an inverter.
set port_net [$block findNet $scan_enable_port]
set sinks {0 {} 1 {}}
set removed_cells {}
set removed_nets {}
set frontier [list [list $port_net 0]]
while {[llength $frontier]} {
    lassign [lindex $frontier 0] net polarity
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} {
            set output [[$inst findITerm Y] getNet]
            lappend frontier [list $output [expr {$kind eq "INV" ? 1 - $polarity : $polarity}]]
            lappend removed_cells $inst
            lappend removed_nets $output
        } else {
            dict lappend sinks $polarity $iterm
        }
    }
}
foreach inst $removed_cells {
    foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
    odb::dbInst_destroy $inst
}
foreach net $removed_nets {
    if {[llength [$net getBTerms]]} { error "scan enable reaches port [[lindex [$net getBTerms] 0] getName] through a buffer" }
    foreach iterm [$net getITerms] { $iterm disconnect }
    odb::dbNet_destroy $net
}
foreach iterm [$port_net getITerms] { $iterm disconnect }
puts [format "scan enable tree: %d sinks, %d inverted, %d buffers and inverters of synthesis taken out" \
    [expr {[llength [dict get $sinks 0]] + [llength [dict get $sinks 1]]}] [llength [dict get $sinks 1]] [llength $removed_cells]]

# Split the upright sinks into lane pins and the level's own pins
set lane_pins {}
set leaf_items {}
foreach iterm [dict get $sinks 0] {
    set item [concat [pin_place $iterm] [list $iterm]]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend lane_pins $item
    } else {
        lappend leaf_items $item
    }
}
set inverted_items [lmap iterm [dict get $sinks 1] { concat [pin_place $iterm] [list $iterm] }]

# Build the leaves, inverters for the inverted sinks
set items [drive_groups [split_groups $leaf_items [dict get $tree_shape leaf_fanout] [dict get $tree_shape leaf_span]] $leaf_cell]
set leaf_count [llength $items]
if {[llength $inverted_items]} {
    set inverter_items [drive_groups [split_groups $inverted_items [dict get $tree_shape leaf_fanout] [dict get $tree_shape leaf_span]] $leaf_inverter]
    incr leaf_count [llength $inverter_items]
    lappend items {*}$inverter_items
}
set levels [list $leaf_count]

# Build the upper levels until the root can drive them
while {[llength $items] > [dict get $tree_shape root_fanout]} {
    set items [drive_groups [split_groups $items [dict get $tree_shape upper_fanout]] $upper_cell]
    lappend levels [llength $items]
}

# Drive items from a root just inside the port, behind a chain of delay cells, and return the chain's input
set port_box [[$block findBTerm $scan_enable_port] getBBox]
set core [$block getCoreArea]
set port_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
set port_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
proc delayed_root {items delay_count} {
    set root [new_cell $::upper_cell $::port_x $::port_y]
    set net [new_net]
    [$root findITerm Y] connect $net
    foreach item $items { [lindex $item 2] connect $net }
    set input [$root findITerm A]
    for {set step 0} {$step < $delay_count} {incr step} {
        set delay [new_cell $::delay_cell $::port_x $::port_y]
        set net [new_net]
        [$delay findITerm Y] connect $net
        $input connect $net
        set input [$delay findITerm A]
    }
    return $input
}

# Put the lanes at the root, and the level's own tree behind a branch of its own
# The lanes' trees add their own delay, so the own tree gets the branch delay cells alone.
if {[llength $lane_pins]} {
    set branch [delayed_root $items [dict get $tree_shape branch_delay_cells]]
    set items [concat $lane_pins [list [list $port_x $port_y $branch]]]
}
[delayed_root $items [dict get $tree_shape delay_cells]] connect $port_net

# Repeat each wire longer than the limit, along its route from the driver, x first
set wire_limit [dict get $tree_shape wire]
set repeaters 0
foreach net $tree_nets {
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    lassign [pin_place $driver] from_x from_y
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [pin_place $iterm] to_x to_y
        set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
        set count [expr {int(ceil($length / $wire_limit)) - 1}]
        if {$count < 1} continue
        $iterm disconnect
        set feed $net
        for {set step 1} {$step <= $count} {incr step} {
            set along [expr {$length * $step / ($count + 1)}]
            set run_x [expr {min($along, abs($to_x - $from_x))}]
            set x [expr {$from_x + ($to_x >= $from_x ? $run_x : -$run_x)}]
            set run_y [expr {$along - $run_x}]
            set y [expr {$from_y + ($to_y >= $from_y ? $run_y : -$run_y)}]
            set repeater [new_cell $repeater_cell $x $y]
            [$repeater findITerm A] connect $feed
            set feed [new_net]
            [$repeater findITerm Y] connect $feed
            incr repeaters
        }
        $iterm connect $feed
    }
}

# Size the tree to the slew target at the slow corner, on legal places
# Scan enable is held by case analysis in functional mode, so the hold is lifted while the slews are read.
# A net still over the target once its driver is upsized gets a repeater halfway to each far load.
unset_case_analysis [get_ports $scan_enable_port]
proc worst_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}
proc net_driver {net} {
    lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0
}
set upsized 0
for {set round 0} {$round < 3} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    foreach net $tree_nets {
        if {[worst_load_slew $net] <= $slew_target} continue
        set driver [[net_driver $net] getInst]
        set master [[$driver getMaster] getName]
        set at [lsearch -exact $larger_cells $master]
        if {$round == 0 && $at >= 0 && $at < [llength $larger_cells] - 1
                && [string index [lindex $larger_cells $at+1] 0] eq [string index $master 0]} {
            replace_cell [$driver getName] [lindex $larger_cells $at+1]
            incr upsized
            continue
        }
        lassign [pin_place [net_driver $net]] from_x from_y
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [pin_place $iterm] to_x to_y
            if {abs($to_x - $from_x) + abs($to_y - $from_y) < $wire_limit / 2.0} continue
            $iterm disconnect
            set repeater [new_cell $repeater_cell [expr {($from_x + $to_x) / 2}] [expr {($from_y + $to_y) / 2}]]
            [$repeater findITerm A] connect $net
            set feed [new_net]
            [$repeater findITerm Y] connect $feed
            $iterm connect $feed
            incr repeaters
        }
    }
}
detailed_placement
estimate_parasitics -placement
set worst_slew 0.0
foreach net $tree_nets { set worst_slew [expr {max($worst_slew, [worst_load_slew $net])}] }
set_case_analysis 0 [get_ports $scan_enable_port]

# Join the new cells to the supplies
global_connect

# Keep every timing repair off the tree
# The later stages check the tree against the cell count kept in the database.
foreach net [concat [list $port_net] $tree_nets] { $net setDoNotTouch 1 }
foreach inst [$block getInsts] {
    if {[string match scan_enable_tree_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
odb::dbIntProperty_create $block scan_enable_tree_cells $tree_cells

# Report the tree
file mkdir $result_dir/reports
set tree_report [open $result_dir/reports/scan_enable_tree.txt w]
puts $tree_report "scan_enable_sinks [expr {[llength [dict get $sinks 0]] + [llength [dict get $sinks 1]]}]"
puts $tree_report "scan_enable_inverted_sinks [llength [dict get $sinks 1]]"
puts $tree_report "scan_enable_lane_pins [llength $lane_pins]"
puts $tree_report "scan_enable_levels_leaf_up [join $levels { }]"
puts $tree_report "scan_enable_repeaters $repeaters"
puts $tree_report "scan_enable_delay_cells [dict get $tree_shape delay_cells]"
puts $tree_report "scan_enable_branch_delay_cells [expr {[llength $lane_pins] ? [dict get $tree_shape branch_delay_cells] : 0}]"
puts $tree_report "scan_enable_cells $tree_cells"
puts $tree_report "scan_enable_upsized $upsized"
puts $tree_report [format "scan_enable_worst_slew_ps %.1f" $worst_slew]
close $tree_report
puts [format "scan enable tree: levels of %s from the leaves, %d repeaters, %d delay cells, %d cells, worst slew %.1f ps against %d" \
    [join $levels /] $repeaters [dict get $tree_shape delay_cells] $tree_cells $worst_slew $slew_target]
