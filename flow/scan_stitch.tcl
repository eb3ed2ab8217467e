# Scan chain stitch

source [file dirname [info script]]/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock net back to the clock ports that feed it
# Registers and clock gates are followed through CLK alone, other cells through every input.
proc clock_roots {net {depth 0}} {
    global clock_root_memo scan_family_ports
    if {[info exists clock_root_memo($net)]} { return $clock_root_memo($net) }
    set roots {}
    foreach bterm [$net getBTerms] {
        if {[dict exists $scan_family_ports [$bterm getName]]} { lappend roots [$bterm getName] }
    }
    if {$depth < 32} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set clock_pin [$inst findITerm CLK]
            set inputs [expr {$clock_pin ne "NULL" ? [list $clock_pin] : [$inst getITerms]}]
            foreach input $inputs {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend roots {*}[clock_roots [$input getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return [set clock_root_memo($net) [lsort -unique $roots]]
}

# Group the scan flops by clock family
set families {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_roots [[$inst findITerm CLK] getNet]]
    if {[llength $root] != 1} {
        error "scan flop [$inst getName] is clocked from {$root}, not from one clock port"
    }
    dict lappend families $root $inst
}

# Order flops along a snake of bands two rows tall, west to east then back
proc snake_order {insts} {
    set band [expr {0.54 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Remove a net that nothing reads, with the tie cells and buffers that drove only it
proc remove_unread {net} {
    if {[llength [$net getBTerms]]} return
    set inputs {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} return
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { remove_unread $input }
}

# Give a scan port a net of its own; an output loses the constant that the RTL tied it to
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            $bterm connect $net
        }
        return $net
    }
    if {$net ne "NULL"} {
        $bterm disconnect
        remove_unread $net
    }
    set net_name [expr {[$block findNet $name] eq "NULL" ? $name : "${name}_chain"}]
    set net [odb::dbNet_create $block $net_name]
    $bterm connect $net
    return $net
}

# Split each family into chains of even length, by place
set chain_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set report [open $result_dir/chains.txt w]
dict for {family ports} $scan_family_ports {
    set insts [dict get $families $family]
    set count [llength $ports]
    set length [expr {int(ceil([llength $insts] / double($count)))}]
    if {$length > $scan_chain_limit} {
        error "$family needs chains of $length flops, over the limit of $scan_chain_limit"
    }

    # Cut the family into vertical strips, one a chain
    set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $insts]
    for {set strip 0} {$strip < $count} {incr strip} {
        set members [snake_order [lrange $by_x [expr {$strip * $length}] [expr {($strip + 1) * $length - 1}]]]
        set index [lindex $ports $strip]
        set in_net [port_net "${scan_in_port}\[$index\]"]
        set previous $in_net
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $previous
            }
        }

        # Drive the scan output through a buffer of its own
        set out_net [port_net "${scan_out_port}\[$index\]"]
        set buffer [odb::dbInst_create $block $chain_buffer "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        $buffer setLocation {*}[[lindex $members end] getLocation]
        $buffer setPlacementStatus PLACED
        global_connect

        puts $report "chain $index $family [llength $members]"
        foreach inst $members { puts $report "  [$inst getName]" }
        puts [format "chain %2d: %-8s %5d flops" $index $family [llength $members]]
    }
}

# Run each lane's own chains between the top's scan ports
if {[info exists lane_scan_chains]} {
    set lanes [lsort -dictionary [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "tumaco_lane"} continue
        $inst getName
    }]]
    foreach name $lanes {
        if {![regexp {([0-9]+)$} $name -> lane_index]} { error "lane $name has no index" }
        set lane [$block findInst $name]
        for {set chain 0} {$chain < $lane_scan_chains} {incr chain} {
            set index [expr {$lane_index * $lane_scan_chains + $chain}]
            set in_net [port_net "${scan_in_port}\[$index\]"]
            set lane_in [$lane findITerm "${scan_in_port}\[$chain\]"]
            set old_net [$lane_in getNet]
            if {$old_net ne $in_net} {
                if {$old_net ne "NULL"} {
                    $lane_in disconnect
                    remove_unread $old_net
                }
                $lane_in connect $in_net
            }
            set lane_out [$lane findITerm "${scan_out_port}\[$chain\]"]
            set lane_net [$lane_out getNet]
            if {$lane_net eq "NULL"} {
                set lane_net [odb::dbNet_create $block "${name}_${scan_out_port}_$chain"]
                $lane_out connect $lane_net
            }
            set out_net [port_net "${scan_out_port}\[$index\]"]
            set buffer [odb::dbInst_create $block $chain_buffer "scan_out_buffer_$index"]
            [$buffer findITerm A] connect $lane_net
            [$buffer findITerm Y] connect $out_net
            set box [$lane getBBox]
            $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + 540}]
            $buffer setPlacementStatus PLACED
            puts $report "chain $index $name/${scan_in_port}\[$chain\] to $name/${scan_out_port}\[$chain\]"
        }
        puts "chains [expr {$lane_index * $lane_scan_chains}] to [expr {($lane_index + 1) * $lane_scan_chains - 1}]: through $name"
    }
    global_connect
}
close $report

# Pair the revision bits' tie cells
if {$level eq "tumaco_lin"} {
    source [file dirname [info script]]/revision_cells.tcl
}

save_stage scan_stitch
write_verilog -remove_cells [list $tap_cell] $result_dir/$level.v
