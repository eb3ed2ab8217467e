# Clock arrival and balancing

# Return the registers of a clock, without macros, dividers and the registers of the divided clocks
# A divider's register is a source of a divided tree and not one of its sinks. The timer also carries
# ck_adc through the scan bypass of each divider's clock mux, so the divided registers show up under
# ck_adc as well.
proc clock_registers {clock divided} {
    set others [dict create]
    foreach other $divided {
        foreach cell [all_registers -clock $other -edge_triggered] { dict set others [get_full_name $cell] 1 }
    }
    set cells {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set name [get_full_name $cell]
        if {[get_property $cell is_macro] || [string match $::divider_registers $name] || [dict exists $others $name]} continue
        lappend cells $cell
    }
    return $cells
}

proc clock_pins {cells} {
    get_pins -of_objects $cells -filter "is_clock"
}

# Return the arrival of a clock pin, midway between early and late, in ps
proc pin_arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc mean_arrival {pins} {
    if {![llength $pins]} { return 0.0 }
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [pin_arrival $pin]}] }
    expr {$sum / [llength $pins]}
}

proc arrival_span {pins} {
    set values [lsort -real [lmap pin $pins { pin_arrival $pin }]]
    list [lindex $values 0] [lindex $values end]
}

# Return the registers of one clock that exchange data with registers of others
# Scan paths count too, since functional timing checks them.
proc crossing_registers {own_cells other_cells} {
    set own [dict create]
    foreach cell $own_cells { dict set own [get_full_name $cell] $cell }
    set found [dict create]
    set outputs [get_pins -of_objects $other_cells -filter "direction == output"]
    set inputs [get_pins -of_objects $other_cells -filter "direction == input"]
    foreach cell [concat [get_fanout -from $outputs -endpoints_only -only_cells] \
            [get_fanin -to $inputs -startpoints_only -only_cells]] {
        if {[dict exists $own [get_full_name $cell]]} { dict set found [get_full_name $cell] $cell }
    }
    dict values $found
}

# Delay the given clock pins on buffers of their own, one per leaf net, a level at a time
# Each level adds one buffer in front of every group, until the mean arrival reaches the target.
proc delay_leaves {pins target cell name {levels 4}} {
    set groups [dict create]
    foreach pin $pins {
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set added {}
    for {set level 0} {$level < $levels} {incr level} {
        estimate_parasitics -placement
        set mean [mean_arrival $pins]
        puts [format "%s: level %d, mean arrival %.1f ps, target %.1f ps" $name $level $mean $target]
        if {$mean >= $target - 10.0} break
        set index 0
        dict for {net group} $groups {
            set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap pin $group { get_full_name $pin }] \
                -buffer_name ${name}_${level}_$index -net_name ${name}_${level}_$index]
            lappend added $buffer
            incr index
        }
        detailed_placement
    }
    return $added
}

# Return the register clock pins behind a clock net, through buffers, inverters and clock gates
proc clock_sinks_below {net} {
    set sinks {}
    set frontier [list [[ord::get_db_block] findNet $net]]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|ICG)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend frontier [$out getNet] }
                }
            } elseif {[$iterm isClocked]} {
                lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

# Delay one pin behind a chain of buffers, until the given sinks come nearest the target
# A buffer is added only while the gap is over half the step that the last one made.
proc delay_pin {pin pins target cell name {limit 16}} {
    set added {}
    set step 30.0
    set previous ""
    for {set count 0} {$count < $limit} {incr count} {
        estimate_parasitics -placement
        set mean [mean_arrival $pins]
        if {$previous ne ""} { set step [expr {$mean - $previous}] }
        set previous $mean
        puts [format "%s: %d buffers, mean arrival %.1f ps, target %.1f ps" $name $count $mean $target]
        if {$mean >= $target - $step / 2.0} break
        lappend added [insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name ${name}_$count -net_name ${name}_$count]
        detailed_placement
    }
    return $added
}

# Delay a clock net behind its driver with a chain of buffers, until its sinks come nearest the target
# A buffer is added only while the gap is over half the step that the last one made.
proc delay_root {net pins target cell name {limit 16}} {
    set added {}
    set step 30.0
    set previous ""
    for {set count 0} {$count < $limit} {incr count} {
        estimate_parasitics -placement
        set mean [mean_arrival $pins]
        if {$previous ne ""} { set step [expr {$mean - $previous}] }
        set previous $mean
        puts [format "%s: %d buffers, mean arrival %.1f ps, target %.1f ps" $name $count $mean $target]
        if {$mean >= $target - $step / 2.0} break
        lappend added [insert_buffer -buffer_cell $cell -net $net -buffer_name ${name}_$count -net_name ${name}_$count]
        detailed_placement
    }
    return $added
}

# Pad the data loads of a divider's output, which the tree drives from a clock source net
# Hold repair leaves pins on clock nets alone, and a divider is clocked far ahead of the registers it
# feeds. The pads are sized at the slow corner with room for the fast one.
proc pad_divider_loads {divider hold_target cell} {
    set output [get_pins -of_objects $divider -filter "direction == output"]
    set index 0
    foreach load [get_fanout -from $output -endpoints_only] {
        if {[get_property $load is_clock] || ![string match */D* [get_full_name $load]] && ![string match */SI [get_full_name $load]]} continue
        set name [get_full_name $load]
        for {set count 0} {$count < 16} {incr count} {
            estimate_parasitics -placement
            set slack [get_property [lindex [find_timing_paths -path_delay min -to $load] 0] slack]
            puts [format "divider load %s: %d pads, hold slack %.1f ps" $name $count $slack]
            if {$slack > $hold_target} break
            insert_buffer -buffer_cell $cell -load_pins [list $name] -buffer_name divider_pad_${index}_$count \
                -net_name divider_pad_${index}_$count
            detailed_placement
        }
        incr index
    }
}
