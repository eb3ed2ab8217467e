# Spare cell groups

source [file dirname [info script]]/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Anchor the lattice on the lane's origin
# At the top the anchor is u_lane0's origin, so the lattice runs on through every lane and channel at the
# same pitch as inside the lane copies.
set lanes [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tumaco_lane"} continue
    set inst
}]
if {[llength $lanes]} {
    set anchor [[$block findInst u_lane0] getLocation]
} else {
    set anchor [list [[$block getDieArea] xMin] [[$block getDieArea] yMin]]
}
lassign $anchor anchor_x anchor_y
set pitch [expr {round($spare_pitch * $dbu)}]

# Bin the level's own logic by lattice cell
# Only cells whose centre lies in the core take a group, and logic in the sliver of a cell beyond them
# goes to the nearest one. Taps, blocks and SRAMs are no logic that a change could reach.
set first_column [expr {int(ceil(([$core xMin] - $anchor_x) / double($pitch) - 0.5))}]
set last_column [expr {int(floor(([$core xMax] - $anchor_x) / double($pitch) - 0.5))}]
set first_row [expr {int(ceil(([$core yMin] - $anchor_y) / double($pitch) - 0.5))}]
set last_row [expr {int(floor(([$core yMax] - $anchor_y) / double($pitch) - 0.5))}]
set logic_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_cell} continue
    set box [$inst getBBox]
    set column [expr {int(floor((([$box xMin] + [$box xMax]) / 2.0 - $anchor_x) / $pitch))}]
    set row [expr {int(floor((([$box yMin] + [$box yMax]) / 2.0 - $anchor_y) / $pitch))}]
    set column [expr {min(max($column, $first_column), $last_column)}]
    set row [expr {min(max($row, $first_row), $last_row)}]
    dict incr logic_cells [list $column $row]
}

# Collect what the groups must keep clear of
# Fixed cells, blocks, SRAMs and hard blockages (the SRAM halos) are obstacles. Fences are not, since the
# port registers fill the top's margins and need spares beside them too.
set obstacles {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Index the rows and their obstacles by height
set rows_by_y {}
foreach row [$block getRows] {
    dict lappend rows_by_y [lindex [$row getOrigin] 1] $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_obstacles {}
foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    set low [expr {int(floor(($y0 - [$core yMin]) / double($row_height)))}]
    set high [expr {int(ceil(($y1 - [$core yMin]) / double($row_height)))}]
    for {set index $low} {$index < $high} {incr index} {
        set y [expr {[$core yMin] + $index * $row_height}]
        if {[dict exists $rows_by_y $y]} { dict lappend row_obstacles $y [list $x0 $x1] }
    }
}

# Width of one group
set group_masters {}
dict for {kind spec} $spare_mix {
    lassign $spec master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no cell $master_name for the spare $kind" }
    for {set index 0} {$index < $count} {incr index} {
        lappend group_masters [list ${kind}_$index $master]
    }
}
set tie_master [$db findMaster $spare_tie_cell]
lappend group_masters [list tie $tie_master]
set group_width 0
foreach item $group_masters { incr group_width [[lindex $item 1] getWidth] }

# Find the free stretch of a row nearest a point, within a box
# Returns the cost and the left end, or nothing if the group does not fit.
proc nearest_stretch {row target_x target_y box_x0 box_x1} {
    global row_obstacles group_width
    lassign [$row getOrigin] row_x row_y
    set site [$row getSpacing]
    set row_end [expr {$row_x + [$row getSiteCount] * $site}]
    set low [expr {max($row_x, $box_x0)}]
    set high [expr {min($row_end, $box_x1)}]
    set blocked [lsort -integer -index 0 [expr {[dict exists $row_obstacles $row_y] ? [dict get $row_obstacles $row_y] : {}}]]
    set best {}
    set start $low
    foreach span [concat $blocked [list [list $high $high]]] {
        lassign $span span_x0 span_x1
        set stop [expr {min($span_x0, $high)}]
        if {$stop - $start >= $group_width} {
            set left [expr {max($start, min($stop - $group_width, $target_x - $group_width / 2))}]
            set left [expr {$row_x + int(ceil(($left - $row_x) / double($site))) * $site}]
            if {$left + $group_width <= $stop} {
                set cost [expr {abs($left + $group_width / 2 - $target_x) + abs($row_y + [[$row getSite] getHeight] / 2 - $target_y)}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $left] }
            }
        }
        set start [expr {max($start, $span_x1)}]
    }
    return $best
}

# Take every lattice cell that holds logic or touches one that does
# Repair later puts buffers beside the logic, toward the SRAM edges and over the gaps between clusters,
# and at the top they were up to 25 um from a group that served only the cells holding logic.
set wanted {}
foreach key [dict keys $logic_cells] {
    lassign $key column row
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set near_column [expr {$column + $dx}]
            set near_row [expr {$row + $dy}]
            if {$near_column < $first_column || $near_column > $last_column || $near_row < $first_row || $near_row > $last_row} continue
            dict set wanted [list $near_column $near_row] 1
        }
    }
}

# Place a group in each, where its rows leave room
set report [open $result_dir/spares.txt w]
set groups 0
set spare_cells 0
set dont_touch_cells {}
foreach key [lsort -dictionary [dict keys $wanted]] {
    lassign $key column row
    set box_x0 [expr {$anchor_x + $column * $pitch}]
    set box_y0 [expr {$anchor_y + $row * $pitch}]
    set box_x1 [expr {$box_x0 + $pitch}]
    set box_y1 [expr {$box_y0 + $pitch}]
    set target_x [expr {($box_x0 + $box_x1) / 2}]
    set target_y [expr {($box_y0 + $box_y1) / 2}]

    # Search the rows of the lattice cell for the stretch nearest its centre
    set best {}
    dict for {y rows} $rows_by_y {
        if {$y < $box_y0 || $y + $row_height > $box_y1} continue
        foreach candidate $rows {
            set found [nearest_stretch $candidate $target_x $target_y $box_x0 $box_x1]
            if {$found ne "" && ($best eq "" || [lindex $found 0] < [lindex $best 0])} {
                set best [list {*}$found $candidate]
            }
        }
    }
    if {$best eq ""} {
        set count [expr {[dict exists $logic_cells $key] ? [dict get $logic_cells $key] : 0}]
        puts $report "lattice cell $column $row with $count cells: no free stretch"
        continue
    }
    lassign $best cost left chosen_row
    set y [lindex [$chosen_row getOrigin] 1]
    set orient [$chosen_row getOrient]

    # Create the group, side by side, its inputs on a tie cell of its own
    set name [format "spare_%d_%d" [expr {$column - $first_column}] [expr {$row - $first_row}]]
    set tie_net [odb::dbNet_create $block ${name}_low]
    set x $left
    foreach item $group_masters {
        lassign $item kind master
        set inst [odb::dbInst_create $block $master ${name}_$kind]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {$kind eq "tie" && [$mterm getIoType] eq "OUTPUT"} { $iterm connect $tie_net }
            if {$kind ne "tie" && [$mterm getIoType] eq "INPUT"} { $iterm connect $tie_net }
        }
        if {![string match register* $kind]} { lappend dont_touch_cells [$inst getName] }
        incr x [$master getWidth]
        incr spare_cells
    }
    dict lappend row_obstacles $y [list $left $x]
    puts $report [format "%s %.3f %.3f %s" $name [expr {$left / double($dbu)}] [expr {$y / double($dbu)}] $orient]
    incr groups
}
global_connect

# Keep the spare logic and the tie nets from repair
# The registers stay free, as the tree builder stops on a register that it may not touch, and no repair
# step removes or resizes a register without a load.
set_dont_touch [get_cells $dont_touch_cells]
set_dont_touch [get_nets spare_*_low]

puts $report "groups $groups"
puts $report "spare_cells $spare_cells"
close $report
puts "spare cells: $groups groups, $spare_cells cells, lattice pitch $spare_pitch um"

save_stage spares
write_verilog -remove_cells [list $tap_cell] $result_dir/$level.v
