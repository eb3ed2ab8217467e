# Top ECO on the routed database

set ::clock_tree_built 1
if {[info exists ::env(SHIFT_PERIOD)]} { set ::shift_period $::env(SHIFT_PERIOD) }
source [file dirname [info script]]/load.tcl
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]

# Time on the routed top's extracted parasitics
# A session of one corner has no named corners, so its commands name none.
proc scene_option {scene} {
    expr {[llength $::corners] > 1 ? [list -scenes $scene] : {}}
}
foreach spef_corner $corners {
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $spef_corner] : {}}] $::env(SPEF_FILE)
}

# Find the worst slack of a check at one corner
proc worst_slack {delay scene} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay {*}[scene_option $scene] -group_path_count 1 -slack_max 1e6] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "no $delay paths at the $scene corner" }
    return $worst
}

# Find the worst slack through a cell's outputs, empty where none is timed
proc slack_through {inst delay scene} {
    set worst ""
    foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == output"] {
        foreach path [find_timing_paths -through $pin -path_delay $delay {*}[scene_option $scene]] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

# Record the logic cells, their masters and placement status
set block [ord::get_db_block]
set masters {}
set status {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $fill_cells $master] >= 0} { continue }
    dict set masters [$inst getName] $master
    dict set status [$inst getName] [$inst getPlacementStatus]
}
puts "eco: [dict size $masters] logic cells"

# Note the slacks before the edits
set hold_before {}
foreach scene $corners {
    dict set hold_before $scene [worst_slack min $scene]
    puts [format "eco: before, %s setup %.1f ps, hold %.1f ps" $scene [worst_slack max $scene] [dict get $hold_before $scene]]
}

# Open the incremental route round
remove_fillers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Balance the port clocks and repair setup in functional mode only
# In shift mode the stage repairs hold alone, on the functional ECO's database.
if {$eco_mode eq "func"} {
    # Bring the early port registers up to the ck_adc registers' mean arrival
    # Port budgets count from the port registers' mean arrival, and routing left the input and output
    # registers 35 to 50 ps ahead of the rest of the tree. Each leaf net's early port registers get one
    # delay buffer for every whole 30 ps that they lie ahead, at most two. A buffer for a part of a step
    # took the input port registers 30 ps past the mean, over the insertion window.
    source [file dirname [info script]]/clock_balance.tcl
    proc late_arrival {pin} { get_property $pin arrival_max_rise }
    set port_cells {}
    foreach port [get_ports {adc_* out_*}] {
        if {[get_property $port direction] eq "input"} {
            set found [get_fanout -from $port -endpoints_only -only_cells]
        } else {
            set found [get_fanin -to $port -startpoints_only -only_cells]
        }
        foreach cell $found { dict set port_cells [get_full_name $cell] 1 }
    }
    set register_pins [clock_pins [clock_registers ck_adc {ck_d2 ck_d4}]]
    set register_sum 0.0
    foreach pin $register_pins { set register_sum [expr {$register_sum + [late_arrival $pin]}] }
    set register_mean [expr {$register_sum / [llength $register_pins]}]
    set early_groups [dict create]
    foreach pin $register_pins {
        if {![dict exists $port_cells [get_full_name [$pin instance]]]} continue
        if {[late_arrival $pin] < $register_mean - 30.0} {
            dict lappend early_groups [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    set port_buffers 0
    set index 0
    dict for {net pins} $early_groups {
        set sum 0.0
        foreach pin $pins { set sum [expr {$sum + [late_arrival $pin]}] }
        set gap [expr {$register_mean - $sum / [llength $pins]}]
        set count [expr {min(2, max(1, int(floor($gap / 30.0))))}]
        set loads [lmap pin $pins { get_full_name $pin }]
        for {set step 0} {$step < $count} {incr step} {
            set buffer [insert_buffer -buffer_cell $clock_delay_cell -load_pins $loads \
                -buffer_name port_clock_${index}_$step -net_name port_clock_${index}_$step]
            set loads [list [get_full_name [get_pins -of_objects $buffer -filter "direction == input"]]]
            incr port_buffers
        }
        incr index
    }
    puts [format "eco: registers at %.1f ps, %d port register groups early, %d delay buffers" $register_mean [dict size $early_groups] $port_buffers]

    # Take out the hold buffers next to the output ports, which the later port registers no longer need
    # Global route's hold repair put them in while the port registers were still early. In run T6 two of
    # them cost out_data 68 ps of its output budget, and flat timing, whose clock mean counts the lanes'
    # registers, missed setup there by 2.4 ps. The hold repair below puts back what a corner still needs.
    # Each output port's chain of single-load buffers is followed back, and the hold buffers in it go.
    # The pins on either side of each one that goes are noted, to take the wires off their nets after.
    set port_holds {}
    set ends {}
    foreach port [get_ports out_*] {
        set net [get_nets -of_objects $port]
        set load [get_full_name $port]
        while {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
            set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $drivers] != 1} break
            set cell [$drivers instance]
            if {![string match BUF* [get_property $cell ref_name]]} break
            set input [get_pins -of_objects $cell -filter "direction == input"]
            set net [get_nets -of_objects $input]
            if {[string match hold* [get_full_name $cell]]} {
                lappend port_holds [get_full_name $cell]
                lappend ends $load
                lappend ends {*}[lmap pin [get_pins -quiet -of_objects $net -filter "direction == output"] { get_full_name $pin }]
            }
            set load [get_full_name $input]
        }
    }
    set port_holds [lsort -unique $port_holds]
    set ends [lsort -unique $ends]
    if {[llength $port_holds]} {
        remove_buffers {*}$port_holds
    }
    set left [llength [lmap name $port_holds { expr {[$block findInst $name] eq "NULL" ? [continue] : $name} }]]
    puts "eco: [llength $port_holds] hold buffers on the output ports' chains, $left left in place"
    if {$left} { error "$left hold buffers on the output ports' chains could not be taken out" }
    # Take the wires off the nets that now join the pins on either side
    set unwired [dict create]
    foreach name $ends {
        set objects [get_ports -quiet $name]
        if {![llength $objects]} { set objects [get_pins -quiet $name] }
        if {![llength $objects]} continue
        set net [$block findNet [get_full_name [get_nets -of_objects $objects]]]
        if {[dict exists $unwired [$net getName]]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        dict set unwired [$net getName] 1
    }
    puts "eco: wires taken off [dict size $unwired] nets around them"

    # Repair setup with sizes and buffers, leaving cells where they stand
    # Gate cloning is left out because a copy would need a new placement among routed neighbours.
    repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_cell_moves -skip_placing_again
}

# Keep the shift-mode repair off the paths from divided registers into ck_adc registers
# In shift mode the divider bypass clocks the divided registers about 70 ps earlier than their
# functional tree, so these paths miss hold there, while in functional mode the same paths are
# one-cycle paths. Those with under 60 ps of functional setup slack, which the functional stage lists,
# stay as they are, and their shift-mode misses stay listed.
if {$eco_mode eq "shift"} {
    source [file dirname [info script]]/clock_balance.tcl
    set divided_cells {}
    foreach mux [get_cells {*u_ck_d2?u_mux?u_gate *u_ck_d4?u_mux?u_gate}] {
        set mux_net [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == output"]]
        foreach pin [clock_sinks_below [get_full_name $mux_net]] { lappend divided_cells [$pin instance] }
    }
    set divided_names [dict create]
    foreach cell $divided_cells { dict set divided_names [get_full_name $cell] 1 }
    set divided_outputs [get_pins -of_objects $divided_cells -filter "direction == output"]
    set endpoints {}
    foreach pin [get_fanout -from $divided_outputs -endpoints_only] {
        if {[get_property $pin is_port]} continue
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [dict exists $divided_names [get_full_name $cell]]} continue
        lappend endpoints $pin
    }
    set channel [open $::env(TIGHT_ENDPOINTS)]
    set tight [dict create]
    foreach name [split [string trim [read $channel]] "\n"] { dict set tight $name 1 }
    close $channel
    set endpoints [lmap pin $endpoints { expr {[dict exists $tight [get_full_name $pin]] ? $pin : [continue]} }]
    set protected_endpoints [dict create]
    foreach pin $endpoints { dict set protected_endpoints [get_full_name $pin] 1 }
    set protected 0
    set kept_nets [dict create]
    foreach pin [get_fanin -to $endpoints -flat] {
        foreach net [get_nets -quiet -of_objects $pin] {
            set_dont_touch $net
            dict set kept_nets [get_full_name $net] 1
            incr protected
        }
    }
    puts "eco: [llength $divided_cells] divided registers reach [llength $endpoints] ck_adc register inputs, $protected nets kept as they are"
}

# Upsize the drivers of nets that miss the slew limit in shift mode
# The SRAM wrappers gate each select and write enable with scan_enable, which functional mode holds
# at 0, so no functional stage sees those nets. In run T8 an inverter of scan_enable drove twelve
# SRAM gates at 589 ps of slew at SS, over the 320 ps limit. A general repair_design here buffered
# a thousand functional nets and cost 140 ps of functional setup, so only these drivers change.
if {$eco_mode eq "shift"} {
    set slew_report $result_dir/reports/shift_slew.txt
    file mkdir [file dirname $slew_report]
    report_check_types -max_slew -violators > $slew_report
    set slow_drivers [dict create]
    set channel [open $slew_report]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set slow_drivers [get_full_name [$driver instance]] 1
        }
    }
    close $channel
    dict for {name unused} $slow_drivers {
        if {[string match scan_enable_tree_* $name]} {
            error "scan enable tree net [get_full_name [get_nets -of_objects [get_pins $name/Y]]] misses the slew limit in shift mode; only the tree script sizes it"
        }
        set master [get_property [get_cells $name] ref_name]
        if {![regexp {^(INV|BUF)x[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master -> kind flavour]} {
            error "no larger size known for $name ($master), whose net misses the slew limit in shift mode"
        }
        replace_cell $name ${kind}x8_ASAP7_75t_$flavour
        puts "eco: $name from $master to ${kind}x8_ASAP7_75t_$flavour for its net's slew"
    }
    puts "eco: [dict size $slow_drivers] drivers upsized for slew in shift mode"
}

# Mend shift-mode hold at each missing register's own input, ahead of the general repair
# In the first build of release 1.2 the misses were eight u_delay_tracker inputs fed from divided
# registers of u_delay_control, up to 33.6 ps short at SS. The repair put its buffers where the
# short paths join long functional ones, and took functional setup to -45 ps. A buffer on the
# register's own input delays that register's paths alone. Its net can be among those kept for the
# tight divided paths above: a buffer at one load takes that load off the kept net and slows none of
# the others, so the net is freed for the insertion and kept again. Any other kept net, the scan enable
# tree's above all, stops the stage with the pin's name, since no stage here may change it.
if {$eco_mode eq "shift"} {
    set mended 0
    for {set round 0} {$round < 4} {incr round} {
        set misses [dict create]
        foreach scene $corners {
            foreach path [find_timing_paths -path_delay min {*}[scene_option $scene] -group_path_count 1000 -slack_max [expr {$hold_margin - 0.05}]] {
                set pin [get_property $path endpoint]
                if {[catch {get_property $pin is_port} is_port] || $is_port} continue
                set name [get_full_name $pin]
                if {[dict exists $protected_endpoints $name]} continue
                dict set misses $name 1
            }
        }
        if {![dict size $misses]} break
        dict for {name unused} $misses {
            set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
            set kept [$net isDoNotTouch]
            if {$kept && ![dict exists $kept_nets [$net getName]]} {
                error "$name misses shift-mode hold on the kept net [$net getName], which this stage must not change"
            }
            $net setDoNotTouch 0
            set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $name] \
                -buffer_name shift_hold_$mended -net_name shift_hold_$mended]
            $net setDoNotTouch $kept
            set inst [$block findInst [get_full_name $buffer]]
            set register [$block findInst [get_full_name [[get_pins $name] instance]]]
            $inst setLocation {*}[$register getLocation]
            $inst setPlacementStatus PLACED
            puts "eco: [$inst getName] at $name"
            incr mended
        }
    }
    puts "eco: $mended buffers at register inputs for shift-mode hold"
}

# Repair hold, in functional mode what the later port registers took
# The shift-mode pass at the fast corner leaves it out. There the mending above takes the register
# inputs under the margin, and in run R6 the general repair also padded 753 endpoints that met hold,
# with 781 buffers.
if {![info exists ::env(HOLD_REPAIR)] || $::env(HOLD_REPAIR)} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_gate_cloning -skip_cell_moves -skip_placing_again
}


# Sort the cells that the repair changed
set resized {}
set removed {}
dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed $name
    } elseif {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
    }
}
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} { lappend added [$inst getName] }
}
puts "eco: [llength $resized] resized, [llength $added] added, [llength $removed] removed"

# Check hold at each corner loaded through every changed cell, and take back a size that spends the margin
set reverted {}
foreach name [concat $resized $added] {
    foreach scene $corners {
        set slack [slack_through $name min $scene]
        puts "eco: $name [[[$block findInst $name] getMaster] getName] $scene hold [expr {$slack eq "" ? "untimed" : [format %.1f $slack]}]"
        if {$slack ne "" && $slack < $hold_margin} {
            if {[lsearch -exact $added $name] >= 0} {
                error "added cell $name leaves $scene hold at $slack ps"
            }
            replace_cell $name [dict get $masters $name]
            lappend reverted $name
            puts "eco: $name back to [dict get $masters $name]"
            break
        }
    }
}
set kept {}
foreach name $resized {
    if {[lsearch -exact $reverted $name] < 0} { lappend kept $name }
}
set resized $kept

# Refuse a repair that spends the hold margin anywhere
# A corner whose worst hold was already under the margin before the edits must not get worse.
foreach scene $corners {
    set hold_after [worst_slack min $scene]
    set floor [expr {min([dict get $hold_before $scene], $hold_margin)}]
    puts [format "eco: after repair, %s setup %.1f ps, hold %.1f ps" $scene [worst_slack max $scene] $hold_after]
    if {$hold_after < $floor} {
        error [format "the repair leaves %s hold at %.1f ps, under %.1f" $scene $hold_after $floor]
    }
}

# Legalize only the new and resized cells
set changed [concat $resized $added]
dict for {name original} $status {
    if {[lsearch -exact $changed $name] < 0} {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus LOCKED }
    }
}
detailed_placement
dict for {name original} $status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus $original }
}

# Take the wires off every net of a changed cell
set rewired 0
foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rewired
        }
    }
}
puts "eco: wires taken off $rewired nets"

# Route the changed nets again
global_route -end_incremental
file mkdir $result_dir/reports
detailed_route -output_drc $result_dir/reports/route_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] -verbose 1

# Route again the nets that the router left with markers
source [file dirname [info script]]/route_markers.tcl

# Fill the rows and join the fill to the supplies
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Count what the router's checker still finds
detailed_route -check_only -output_drc $result_dir/reports/drc.rpt
set markers 0
set report [open $result_dir/reports/drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} { incr markers }
}
close $report

# Save ahead of extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $result_dir/$level.v

# Extract and time at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/$level.spef
foreach spef_corner $corners {
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $spef_corner] : {}}] $result_dir/$level.spef
}
source [file dirname [info script]]/report_stage.tcl
set summary [open $result_dir/reports/summary.txt a]
puts $summary "router_markers $markers"
if {$eco_mode eq "func"} {
    set port_arrivals {}
    foreach pin $register_pins {
        if {[dict exists $port_cells [get_full_name [$pin instance]]]} { lappend port_arrivals [late_arrival $pin] }
    }
    set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
    set port_spread 0.0
    foreach arrival $port_arrivals { set port_spread [expr {max($port_spread, abs($arrival - $port_mean))}] }
    puts $summary [format "port_registers_mean_ps %.1f" $port_mean]
    puts $summary [format "port_registers_largest_offset_ps %.1f" $port_spread]
    puts $summary "port_clock_buffers $port_buffers"
}
puts $summary "eco_resized_cells [llength $resized]"
puts $summary "eco_added_cells [llength $added]"
puts $summary "eco_removed_cells [llength $removed]"
puts $summary "eco_reverted_cells [llength $reverted]"
close $summary

# List the register inputs with under 60 ps of setup slack, for the shift-mode stage
if {$eco_mode eq "func"} {
    set listing [open $result_dir/tight_endpoints.txt w]
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -slack_max 60] {
        puts $listing [get_full_name [get_property $path endpoint]]
    }
    close $listing
}

# List the changed cells
set changes [open $result_dir/reports/eco_cells.txt w]
foreach name $resized {
    puts $changes "resized $name [dict get $masters $name] [[[$block findInst $name] getMaster] getName]"
}
foreach name $added {
    puts $changes "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach name $removed {
    puts $changes "removed $name [dict get $masters $name]"
}
foreach name $reverted {
    puts $changes "reverted $name [dict get $masters $name]"
}
close $changes
