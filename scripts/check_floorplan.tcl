# Floor plan and scan check

set level $::env(LEVEL)
set def_file $::env(DEF_FILE)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file normalize [file dirname [info script]]/../flow]
set passed 0
set failed 0

# Record one check; a check that raises an error fails
proc check {name script} {
    global passed failed
    if {[catch {uplevel 1 $script} result]} {
        set ok 0
        set result "could not run: $result"
    } else {
        lassign $result ok detail
        set result $detail
    }
    if {$ok} {
        incr passed
        puts [format "PASS %-28s %s" $name $result]
    } else {
        incr failed
        puts [format "FAIL %-28s %s" $name $result]
    }
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0 || $passed == 0}]
}

# Read the layout and the flow's settings
if {[catch {
    source $flow_dir/${level}_settings.tcl
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $memory_macros {
        read_lef $platform_dir/lef/$macro.lef
    }
    foreach block_lef $block_lefs {
        read_lef $block_lef
    }
    read_def $def_file
} message]} {
    puts "FAIL read                         $message"
    incr failed
    finish
}
puts "checking $def_file against the $level floor plan and scan targets"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { expr {$value / $::dbu} }
set die_width [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]

# Side of the die on which a port's pin lies
proc pin_side {bterm} {
    global die
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set side inside
            if {[$box yMax] >= [$die yMax]} { set side north }
            if {[$box yMin] <= [$die yMin]} { set side south }
            if {[$box xMin] <= [$die xMin]} { set side west }
            if {[$box xMax] >= [$die xMax]} { set side east }
            lappend sides $side
        }
    }
    return [lsort -unique $sides]
}

proc pin_layers {bterm} {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
    return [lsort -unique $layers]
}

proc pin_center_x {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    um [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

proc signal_bterms {} {
    lmap bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set bterm
    }
}

# Area of the standard cells, taps included and fill left out, over the core
proc utilization {} {
    global block dbu core fill_cells
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in $fill_cells} continue
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    set free [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin])}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set free [expr {$free - ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin])}]
    }
    expr {$area / $free}
}

# Targets of the level
source [file dirname [info script]]/check_floorplan_${level}.tcl

# Routing layers
check routing_top_layer {
    set top [lindex $signal_layers end]
    list [expr {$top eq $routing_top_layer}] "signals end on $top, the target is $routing_top_layer"
}

check pins_below_top_layer {
    set allowed [lrange {M1 M2 M3 M4 M5 M6 M7} 0 [expr {[string index $routing_top_layer 1] - 1}]]
    set above {}
    foreach bterm [$block getBTerms] {
        foreach layer [pin_layers $bterm] {
            if {$layer ni $allowed} { lappend above "[$bterm getName]:$layer" }
        }
    }
    list [expr {[llength $above] == 0}] "[llength $above] pins above $routing_top_layer [lrange $above 0 4]"
}

check pins_inside_die {
    set outside {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
                    lappend outside [$bterm getName]
                }
            }
        }
    }
    list [expr {[llength $outside] == 0}] "[llength $outside] pins reach outside the die [lrange [lsort -unique $outside] 0 3]"
}

check supply_pins {
    set wrong {}
    set found 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach bterm [$net getBTerms] {
            incr found
            foreach layer [pin_layers $bterm] {
                if {$layer ne $supply_pin_layer} { lappend wrong "[$bterm getName]:$layer" }
            }
        }
    }
    list [expr {$found > 0 && [llength $wrong] == 0}] "$found supply pins, on $supply_pin_layer but for [llength $wrong] [lrange $wrong 0 3]"
}

# Every supply pin of every instance is on a supply net
check supplies_connected {
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    list [expr {[llength $open] == 0}] "[llength $open] supply pins of instances off a supply net [lrange $open 0 3]"
}

# Every instance is placed
check placed {
    set loose 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} { incr loose }
    }
    list [expr {$loose == 0}] "$loose instances not placed"
}

level_checks

# Spare cells
# Each group is named spare_COLUMN_ROW, and its cells spare_COLUMN_ROW_KIND_INDEX or _tie.
proc is_spare {inst} { string match spare_* [$inst getName] }

set spare_groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+_[0-9]+)_(.+)$} [$inst getName] -> group kind]} {
        dict set spare_groups $group $kind $inst
    }
}

set spare_mix_names {tie}
dict for {kind spec} $spare_mix {
    for {set index 0} {$index < [lindex $spec 1]} {incr index} { lappend spare_mix_names ${kind}_$index }
}

check spare_mix {
    set wrong {}
    dict for {group cells} $spare_groups {
        set expected [dict create tie $spare_tie_cell]
        dict for {kind spec} $spare_mix {
            for {set index 0} {$index < [lindex $spec 1]} {incr index} { dict set expected ${kind}_$index [lindex $spec 0] }
        }
        set found [dict create]
        dict for {kind inst} $cells { dict set found $kind [[$inst getMaster] getName] }
        if {[lsort -stride 2 $found] ne [lsort -stride 2 $expected]} { lappend wrong $group }
    }
    list [expr {[dict size $spare_groups] > 0 && [llength $wrong] == 0}] \
        "[dict size $spare_groups] groups of [llength $spare_mix_names] cells, [llength $wrong] off the planned mix [lrange $wrong 0 3]"
}

# Each group one row of abutting cells
# The width is summed from the kit's cells of the mix, so a group that lost or gained a cell fails here too.
check spare_groups {
    set group_width [[[ord::get_db] findMaster $spare_tie_cell] getWidth]
    dict for {kind spec} $spare_mix {
        lassign $spec master_name count
        incr group_width [expr {$count * [[[ord::get_db] findMaster $master_name] getWidth]}]
    }
    set split {}
    dict for {group cells} $spare_groups {
        set spans [lsort -integer -index 0 [lmap inst [dict values $cells] {
            set box [$inst getBBox]
            list [$box xMin] [$box xMax] [$box yMin]
        }]]
        lassign [lindex $spans 0] left end row
        set end $left
        foreach span $spans {
            lassign $span x0 x1 y0
            if {$x0 != $end || $y0 != $row} { set end -1; break }
            set end $x1
        }
        if {$end - $left != $group_width} { lappend split $group }
    }
    list [expr {[dict size $spare_groups] > 0 && [llength $split] == 0}] \
        [format "%d groups, %d not one row of abutting cells %.3f um wide %s" \
            [dict size $spare_groups] [llength $split] [um $group_width] [lrange $split 0 3]]
}

check spare_share {
    set spares 0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr cells
        if {[is_spare $inst]} { incr spares }
    }
    set share [expr {$spares / double(max($cells, 1))}]
    lassign $spare_share low high
    list [expr {$share >= $low && $share <= $high}] [format "%d spare cells, %.2f%% of %d cells, planned %.0f%% to %.0f%%" \
        $spares [expr {100 * $share}] $cells [expr {100 * $low}] [expr {100 * $high}]]
}

# Every spare input on its group's tie cell, every output open
check spare_ties {
    set loose {}
    dict for {group cells} $spare_groups {
        set tie [dict get $cells tie]
        set tie_net [[lindex [lmap iterm [$tie getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] getNet]
        dict for {kind inst} $cells {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                set net [$iterm getNet]
                if {[$iterm isInputSignal] && ($net eq "NULL" || $net ne $tie_net)} { lappend loose [$inst getName]/[[$iterm getMTerm] getName] }
                if {[$iterm isOutputSignal] && $kind ne "tie" && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    lappend loose [$inst getName]/[[$iterm getMTerm] getName]
                }
            }
        }
        if {$tie_net ne "NULL"} {
            foreach iterm [$tie_net getITerms] {
                if {![is_spare [$iterm getInst]]} { lappend loose "$group tie reaches [[$iterm getInst] getName]" }
            }
        }
    }
    list [expr {[dict size $spare_groups] > 0 && [llength $loose] == 0}] \
        "[llength $loose] spare pins off their tie cell or driving a load [lrange $loose 0 3]"
}

# Every cell of the level within reach of a complete group
check spare_spread {
    set bucket [expr {$spare_reach * $dbu}]
    set centres {}
    dict for {group cells} $spare_groups {
        if {[dict size $cells] != [llength $spare_mix_names]} continue
        set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
        dict for {kind inst} $cells {
            set box [$inst getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        dict lappend centres [list [expr {int(floor($x / $bucket))}] [expr {int(floor($y / $bucket))}]] [list $x $y]
    }
    set far 0
    set worst 0.0
    set worst_cell ""
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_spare $inst] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr cells
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set column [expr {int(floor($x / $bucket))}]
        set row [expr {int(floor($y / $bucket))}]
        set nearest Inf
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
                if {![dict exists $centres $key]} continue
                foreach centre [dict get $centres $key] {
                    set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
                }
            }
        }
        set nearest [expr {$nearest / $dbu}]
        if {$nearest > $spare_reach} { incr far }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell [$inst getName]
        }
    }
    list [expr {$cells > 0 && $far == 0}] [format "%d of %d cells farther than %.1f um from a spare group, the farthest %s um (%s)" \
        $far $cells $spare_reach [expr {$worst eq "Inf" ? "Inf" : [format %.2f $worst]}] $worst_cell]
}

# Scan chains
# Follow each chain from its scan input through SI and QN, and through buffers the flow added, to its scan output.
proc clock_roots {net {depth 0}} {
    global clock_memo clock_ports
    if {[info exists clock_memo($net)]} { return $clock_memo($net) }
    set roots {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $clock_ports} { lappend roots [$bterm getName] }
    }
    if {$depth < 40} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} { lappend roots "block:[$inst getName]"; continue }
            set clock_pin [$inst findITerm CLK]
            set inputs [expr {$clock_pin ne "NULL" ? [list $clock_pin] : [$inst getITerms]}]
            foreach input $inputs {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend roots {*}[clock_roots [$input getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return [set clock_memo($net) [lsort -unique $roots]]
}

proc next_in_chain {net} {
    set found {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
                lappend frontier [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set clock_ports [dict keys $scan_family_ports]
set chains {}
dict for {family ports} $scan_family_ports {
    foreach index $ports {
        set name "${scan_in_port}\[$index\]"
        set bterm [$block findBTerm $name]
        set flops {}
        set end ""
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        while {$net ne "NULL" && [llength $flops] <= 4 * $scan_chain_limit} {
            set next [next_in_chain $net]
            set step [lsearch -inline -index 0 $next flop]
            if {$step eq ""} {
                set end [lindex [lsearch -inline -index 0 $next port] 1]
                break
            }
            set flop [lindex $step 1]
            lappend flops $flop
            set net [[$flop findITerm QN] getNet]
        }
        dict set chains $index [list $family $flops $end]
    }
}

check scan_chain_count {
    set complete 0
    set broken {}
    dict for {index chain} $chains {
        lassign $chain family flops end
        if {$end eq "${scan_out_port}\[$index\]" && [llength $flops] > 0} { incr complete } else { lappend broken "$index:[llength $flops]:$end" }
    }
    list [expr {$complete == [dict size $chains]}] "$complete of [dict size $chains] chains run from ${scan_in_port}\[i\] to ${scan_out_port}\[i\], broken: $broken"
}

check scan_chain_length {
    set longest 0
    foreach chain [dict values $chains] {
        set longest [expr {max($longest, [llength [lindex $chain 1]])}]
    }
    list [expr {$longest <= 1000}] "longest chain $longest flops, the limit is 1000"
}

check scan_chain_clocks {
    set mixed {}
    dict for {index chain} $chains {
        lassign $chain family flops
        foreach flop $flops {
            set roots [clock_roots [[$flop findITerm CLK] getNet]]
            if {$roots ne [list $family]} {
                lappend mixed "chain $index: [$flop getName] on {$roots}"
                break
            }
        }
    }
    list [expr {[llength $mixed] == 0}] "chains that leave their clock family: [llength $mixed] [lrange $mixed 0 2]"
}

check scan_all_flops {
    set on_chain {}
    foreach chain [dict values $chains] {
        foreach flop [lindex $chain 1] { dict set on_chain $flop 1 }
    }
    set missing {}
    set plain {}
    foreach inst [$block getInsts] {
        if {[is_spare $inst]} continue
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && ![dict exists $on_chain $inst]} { lappend missing [$inst getName] }
        if {[regexp {^DFF} $master]} { lappend plain [$inst getName] }
    }
    set stray {}
    foreach name $plain {
        set first 0
        foreach pattern $synchronizer_first_stages {
            if {[string match $pattern $name]} { set first 1 }
        }
        if {!$first} { lappend stray $name }
    }
    list [expr {[llength $missing] == 0 && [llength $stray] == 0}] \
        "[dict size $on_chain] flops on chains, [llength $missing] scan flops off them, [llength $plain] unscanned, of which [llength $stray] are no synchronizer first stage [lrange $stray 0 2]"
}

check scan_chain_ends {
    set bad {}
    dict for {index chain} $chains {
        set last [lindex $chain 1 end]
        if {$last eq ""} continue
        foreach pattern $synchronizer_first_stages {
            if {[string match $pattern [$last getName]]} { lappend bad "chain $index ends on [$last getName]" }
        }
    }
    list [expr {[llength $bad] == 0}] "[llength $bad] chains end on a synchronizer first stage"
}

check scan_enable_reach {
    # Follow the enable tree through buffers and inverters, counting inversions on the way
    set enable_net [[$block findBTerm $scan_enable_port] getNet]
    set reached 0
    set inverted 0
    set frontier [list [list $enable_net 0]]
    set seen {}
    while {[llength $frontier]} {
        lassign [lindex $frontier 0] net parity
        set frontier [lrange $frontier 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* $master]} {
                if {$parity} { incr inverted } else { incr reached }
            }
            if {[regexp {^(BUF|HB)} $master]} { lappend frontier [list [[$inst findITerm Y] getNet] $parity] }
            if {[regexp {^INV} $master]} { lappend frontier [list [[$inst findITerm Y] getNet] [expr {!$parity}]] }
        }
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && ![is_spare $inst]} { incr scan_flops }
    }
    list [expr {$reached == $scan_flops && $inverted == 0 && $scan_flops > 0}] \
        "$scan_enable_port reaches $reached of $scan_flops scan enables through [expr {[dict size $seen] - 1}] buffered nets, $inverted inverted"
}

finish
