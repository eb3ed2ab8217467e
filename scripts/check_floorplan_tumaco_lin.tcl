# Top floor plan targets

set routing_top_layer M7
set spare_share {0.05 0.15}
set target_aspect 2.2
set max_channel 12.0
set mouth_layers {M3 M5 M7}
set memory_keepout 2.0
set pin_edges {
    west  {adc_* ck_adc rst_n}
    east  {out_*}
    north {ahb_* hclk hresetn scan_* pt_out*}
    south {pt_in* ck_pt}
}
# The kit's memories have their pins on the west edge; this is the edge they face once turned.
set pin_edge_by_orient {R0 west MY east R180 east MX west R90 south MXR90 south R270 north MYR90 north}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - 0.001 && $bx0 < $ax1 - 0.001 && $ay0 < $by1 - 0.001 && $by0 < $ay1 - 0.001}
}

proc flops_from_ports {pattern direction} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set frontier [list [$bterm getNet]]
        while {[llength $frontier]} {
            set net [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set wanted [expr {$direction eq "load" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
                if {!$wanted} continue
                if {[regexp {^(DFF|SDF)} $master]} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|INV)} $master]} {
                    lappend frontier [[$inst findITerm [expr {$direction eq "load" ? "Y" : "A"}]] getNet]
                }
            }
        }
    }
    lsort -unique $found
}

# Output net of a cell
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc net_loads {net} {
    if {$net eq "NULL"} { return 0 }
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

# Registers whose D input a net reaches through logic
proc registers_fed_by {net} {
    set found {}
    set frontier [list $net]
    set seen {}
    while {[llength $frontier] && [dict size $seen] < 1000} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[regexp {^(DFF|SDF)} [$master getName]]} {
                if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
                continue
            }
            lappend frontier [output_net $inst]
        }
    }
    lsort -unique $found
}

# Ports that a register drives through buffers and inverters
proc ports_driven_by {register} {
    set found {}
    set frontier [list [output_net $register]]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] { lappend found [$bterm getName] }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend frontier [output_net $inst]
            }
        }
    }
    lsort -unique $found
}

proc level_checks {} {
    uplevel #0 {
        set lanes {}
        foreach index {0 1 2 3} { lappend lanes [$block findInst u_lane$index] }
        set lane_boxes [lmap lane $lanes { box_um [$lane getBBox] }]
        set memories [lmap inst [$block getInsts] {
            if {[[$inst getMaster] getName] ni $memory_macros} continue
            set inst
        }]

        check outline_aspect {
            set ratio [expr {$die_width / $die_height}]
            list [expr {abs($ratio - $target_aspect) <= 0.01}] [format "die %.2f x %.2f um, %.3f:1" $die_width $die_height $ratio]
        }

        check lanes_in_row {
            set wrong {}
            foreach lane $lanes box $lane_boxes {
                if {$lane eq "NULL"} { lappend wrong missing; continue }
                if {[[$lane getMaster] getName] ne "tumaco_lane" || [$lane getOrient] ne "R0"} { lappend wrong [$lane getName] }
                if {abs([lindex $box 1] - [um [$die yMin]]) > 0.01} { lappend wrong "[$lane getName] off the south edge" }
            }
            list [expr {[llength $wrong] == 0}] "four lanes in R0 on the south edge of the die, west to east; wrong: $wrong"
        }

        check lane_channels {
            set channels {}
            for {set index 1} {$index < 4} {incr index} {
                lappend channels [format %.2f [expr {[lindex $lane_boxes $index 0] - [lindex $lane_boxes [expr {$index - 1}] 2]}]]
            }
            set widest [tcl::mathfunc::max {*}$channels]
            list [expr {$widest <= $max_channel && [tcl::mathfunc::min {*}$channels] > 0}] "channels $channels um, at most $max_channel"
        }

        check lanes_on_grid {
            set off {}
            foreach lane $lanes box $lane_boxes {
                set steps [expr {[lindex $box 0] / 0.432}]
                if {abs($steps - round($steps)) > 0.001} { lappend off [$lane getName] }
            }
            list [expr {[llength $off] == 0}] "lane origins on the 0.432 um grid of the site and the M3 and M5 tracks; off: $off"
        }

        check lane_row_centered {
            set west [expr {[lindex $lane_boxes 0 0] - [um [$die xMin]]}]
            set east [expr {[um [$die xMax]] - [lindex $lane_boxes 3 2]}]
            list [expr {abs($west - $east) <= 0.11}] [format "margins %.2f and %.2f um" $west $east]
        }

        check memory_columns {
            set wrong {}
            foreach index {0 1 2 3} {
                lassign [lindex $lane_boxes $index] x0 y0 x1 y1
                set found 0
                foreach inst $memories {
                    if {![regexp {g_lane\\?\[([0-3])} [$inst getName] -> owner] || $owner != $index} continue
                    incr found
                    lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
                    if {$mx0 < $x0 || $mx1 > $x1 || $my0 < $y1} { lappend wrong [$inst getName] }
                }
                if {$found != 2} { lappend wrong "u_lane$index has $found memories" }
            }
            list [expr {[llength $wrong] == 0}] "each lane's capture and reference SRAM above it in its column; wrong: $wrong"
        }

        check memories_fit_band {
            set outside {}
            foreach inst $memories {
                lassign [box_um [$inst getBBox]] x0 y0 x1 y1
                if {$y1 > [um [$core yMax]] + 0.001 || $x0 < [um [$core xMin]] || $x1 > [um [$core xMax]]} { lappend outside [$inst getName] }
            }
            list [expr {[llength $outside] == 0 && [llength $memories] == 9}] "[llength $memories] memories, [llength $outside] outside the core"
        }

        check memory_pin_edges {
            set facing {}
            foreach inst $memories {
                set orient [$inst getOrient]
                if {![dict exists $pin_edge_by_orient $orient]} { lappend facing "[$inst getName] in $orient"; continue }
                lassign [box_um [$inst getBBox]] x0 y0 x1 y1
                set depth 8.0
                switch [dict get $pin_edge_by_orient $orient] {
                    west  { set front [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
                    east  { set front [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
                    south { set front [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
                    north { set front [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
                }
                foreach other $memories {
                    if {$other ne $inst && [overlaps $front [box_um [$other getBBox]]]} {
                        lappend facing "[$inst getName] faces [$other getName]"
                    }
                }
            }
            list [expr {[llength $facing] == 0}] "pin edges with another SRAM within 8 um in front: [llength $facing] $facing"
        }

        check profile_under_north_edge {
            set profile [lindex [lmap inst $memories { if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue; set inst }] 0]
            lassign [box_um [$profile getBBox]] x0 y0 x1 y1
            set middle [expr {($x0 + $x1) / 2}]
            set inside [expr {$middle > [lindex $lane_boxes 1 0] && $middle < [lindex $lane_boxes 2 2]}]
            set north [expr {[um [$core yMax]] - $y1 <= 6.0}]
            list [expr {$inside && $north}] [format "profile SRAM centered at x %.1f, %.1f um under the core's north edge" $middle [expr {[um [$core yMax]] - $y1}]]
        }

        check corridor_free {
            set corridor [list [lindex $lane_boxes 1 2] [um [$die yMin]] [lindex $lane_boxes 2 0] [um [$core yMax]]]
            set inside {}
            foreach inst $memories {
                if {[overlaps $corridor [box_um [$inst getBBox]]]} { lappend inside [$inst getName] }
            }
            list [expr {[llength $inside] == 0}] [format "corridor x %.2f to %.2f um holds %d memories" [lindex $corridor 0] [lindex $corridor 2] [llength $inside]]
        }

        check memory_keepouts {
            set close {}
            set halos [lmap inst $memories {
                lassign [box_um [$inst getBBox]] x0 y0 x1 y1
                list [expr {$x0 - $memory_keepout}] [expr {$y0 - $memory_keepout}] [expr {$x1 + $memory_keepout}] [expr {$y1 + $memory_keepout}]
            }]
            foreach inst [$block getInsts] {
                set master [$inst getMaster]
                if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
                set box [box_um [$inst getBBox]]
                foreach halo $halos {
                    if {[overlaps $box $halo]} { lappend close [$inst getName]; break }
                }
            }
            list [expr {[llength $close] == 0}] "[llength $close] cells within $memory_keepout um of a memory [lrange $close 0 2]"
        }

        check pin_edges {
            set wrong {}
            dict for {edge patterns} $pin_edges {
                foreach bterm [signal_bterms] {
                    foreach pattern $patterns {
                        if {[string match $pattern [$bterm getName]] && [pin_side $bterm] ne $edge} {
                            lappend wrong "[$bterm getName]:[pin_side $bterm]"
                        }
                    }
                }
            }
            list [expr {[llength $wrong] == 0}] "[llength [signal_bterms]] signal pins, [llength $wrong] off their edge [lrange $wrong 0 3]"
        }

        # Every port's one shape exactly where the pin table puts it, and every port in the table
        check pin_table {
            set table [open $flow_dir/tumaco_lin_pins.txt]
            set rows 0
            set listed [dict create]
            set differ {}
            while {[gets $table line] >= 0} {
                if {[string match "#*" $line] || [string trim $line] eq ""} continue
                if {[llength $line] != 6} { error "pin table row not understood: $line" }
                lassign $line name layer x1 y1 x2 y2
                incr rows
                dict set listed $name 1
                set bterm [$block findBTerm $name]
                if {$bterm eq "NULL"} { lappend differ "$name:no_port"; continue }
                set shapes {}
                foreach bpin [$bterm getBPins] {
                    foreach box [$bpin getBoxes] {
                        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
                set wanted [list [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]]
                if {$shapes ne $wanted} { lappend differ "$name:[join [lindex $shapes 0] ,]" }
            }
            close $table
            set unlisted [lmap bterm [signal_bterms] {
                if {[dict exists $listed [$bterm getName]]} continue
                $bterm getName
            }]
            list [expr {$rows > 0 && [llength $differ] == 0 && [llength $unlisted] == 0}] \
                "$rows rows; [llength $differ] differ: [join [lrange $differ 0 3]]; [llength $unlisted] ports not in the table: [join [lrange $unlisted 0 3]]"
        }

        check pass_through_mouth {
            set mouth_west [lindex $lane_boxes 1 2]
            set mouth_east [lindex $lane_boxes 2 0]
            set wrong {}
            set count 0
            foreach bterm [signal_bterms] {
                if {![string match {pt_in*} [$bterm getName]] && [$bterm getName] ne "ck_pt"} continue
                incr count
                set x [pin_center_x $bterm]
                if {$x < $mouth_west || $x > $mouth_east || [lindex [pin_layers $bterm] 0] ni $mouth_layers} { lappend wrong [$bterm getName] }
            }
            list [expr {$count == 257 && [llength $wrong] == 0}] [format "%d pins in the mouth %.2f to %.2f um on %s, %d outside" $count $mouth_west $mouth_east $mouth_layers [llength $wrong]]
        }

        check mouth_pin_spacing {
            set close {}
            foreach layer $mouth_layers {
                set pitch [um [[[ord::get_db_tech] findLayer $layer] getPitchX]]
                set places {}
                foreach bterm [signal_bterms] {
                    if {[pin_side $bterm] eq "south" && [pin_layers $bterm] eq $layer} { lappend places [pin_center_x $bterm] }
                }
                set places [lsort -real $places]
                for {set i 1} {$i < [llength $places]} {incr i} {
                    if {[lindex $places $i] - [lindex $places [expr {$i - 1}]] < 2 * $pitch - 0.001} { lappend close "$layer:[lindex $places $i]" }
                }
            }
            list [expr {[llength $close] == 0}] "[llength $close] mouth pins closer than two tracks"
        }

        check pass_through_stages {
            set channel [list [lindex $lane_boxes 1 2] [lindex $lane_boxes 1 1] [lindex $lane_boxes 2 0] [lindex $lane_boxes 1 3]]
            set first [flops_from_ports {pt_in\[*} load]
            set second [flops_from_ports {pt_out\[*} driver]
            set astray 0
            foreach inst $first {
                if {![overlaps [box_um [$inst getBBox]] $channel]} { incr astray }
            }
            set low 0
            set north_half [expr {([lindex $lane_boxes 0 3] + [um [$core yMax]]) / 2}]
            foreach inst $second {
                lassign [box_um [$inst getBBox]] x0 y0 x1 y1
                if {$y0 < $north_half - 0.001} { incr low }
            }
            list [expr {[llength $first] == 256 && [llength $second] == 256 && $astray == 0 && $low == 0}] \
                "[llength $first] first-stage flops, $astray outside the channel; [llength $second] second-stage flops, $low outside the north half above the lanes"
        }

        check port_registers {
            set west_edge [lindex $lane_boxes 0 0]
            set east_edge [lindex $lane_boxes 3 2]
            set inputs [flops_from_ports {adc_*} load]
            set outputs [flops_from_ports {out_*} driver]
            set astray 0
            foreach inst $inputs {
                if {[lindex [box_um [$inst getBBox]] 2] > $west_edge + 0.001} { incr astray }
            }
            foreach inst $outputs {
                if {[lindex [box_um [$inst getBBox]] 0] < $east_edge - 0.001} { incr astray }
            }
            list [expr {[llength $inputs] >= 48 && [llength $outputs] >= 64 && $astray == 0}] \
                "[llength $inputs] input registers west of the lanes, [llength $outputs] output registers east of them, $astray elsewhere"
        }

        check lane_scan_chains {
            set broken {}
            foreach lane $lanes index {0 1 2 3} {
                for {set chain 0} {$chain < $lane_scan_chains} {incr chain} {
                    set top_chain [expr {12 * $index + $chain}]
                    set lane_net [[$lane findITerm "scan_in\[$chain\]"] getNet]
                    set reaches 0
                    set frontier [list [[$block findBTerm "scan_in\[$top_chain\]"] getNet]]
                    while {[llength $frontier] && !$reaches} {
                        set net [lindex $frontier 0]
                        set frontier [lrange $frontier 1 end]
                        if {$net eq $lane_net} { set reaches 1; break }
                        foreach iterm [$net getITerms] {
                            set load [$iterm getInst]
                            if {[$iterm isInputSignal] && [regexp {^BUF} [[$load getMaster] getName]]} { lappend frontier [[$load findITerm Y] getNet] }
                        }
                    }
                    if {!$reaches} { lappend broken "in $top_chain"; continue }
                    set out_net [[$block findBTerm "scan_out\[$top_chain\]"] getNet]
                    set driven 0
                    set frontier [list $out_net]
                    while {[llength $frontier] && !$driven} {
                        set net [lindex $frontier 0]
                        set frontier [lrange $frontier 1 end]
                        foreach iterm [$net getITerms] {
                            if {![$iterm isOutputSignal]} continue
                            set driver [$iterm getInst]
                            if {$driver eq $lane && [[$iterm getMTerm] getName] eq "scan_out\[$chain\]"} { set driven 1 }
                            if {[regexp {^BUF} [[$driver getMaster] getName]]} { lappend frontier [[$driver findITerm A] getNet] }
                        }
                    }
                    if {!$driven} { lappend broken "out $top_chain" }
                }
            }
            list [expr {[llength $broken] == 0}] "48 lane chains between the top's scan ports; broken: [lrange $broken 0 5]"
        }

        # Revision tie pairs
        # A metal-only revision moves the bit's net from one tie output to the other, so the twin may stand
        # as far as the spare plan lets a metal change reach (spare_reach). Detailed placement leaves the
        # pairs only a few um apart, not abutting, since the stage that places them runs before it.
        check revision_pairs {
            set pairs {}
            foreach inst [$block getInsts] {
                if {[regexp {revision_bits\\?\[([0-7])\\?\]\.u_revision_bit\.u_tie_(high|low)$} [$inst getName] -> bit kind]} {
                    dict set pairs $bit $kind $inst
                }
            }
            set missing {}
            set split {}
            set unread {}
            set revision 0
            set widest 0
            for {set bit 0} {$bit < 8} {incr bit} {
                # Find both cells of the bit
                if {![dict exists $pairs $bit high] || ![dict exists $pairs $bit low]} { lappend missing $bit; continue }
                set high [dict get $pairs $bit high]
                set low [dict get $pairs $bit low]
                if {![string match TIEHI* [[$high getMaster] getName]] || ![string match TIELO* [[$low getMaster] getName]]} {
                    lappend missing $bit
                    continue
                }

                # Measure the distance between their centres
                set high_box [$high getBBox]
                set low_box [$low getBBox]
                set distance [expr {abs(([$high_box xMin] + [$high_box xMax]) - ([$low_box xMin] + [$low_box xMax])) / 2.0 + abs(([$high_box yMin] + [$high_box yMax]) - ([$low_box yMin] + [$low_box yMax])) / 2.0}]
                set widest [expr {max($widest, $distance)}]
                if {[um $distance] > $spare_reach} { lappend split [format "%d:%.3fum" $bit [um $distance]] }

                # Follow the used cell to its read data port
                set used [lmap inst [list $high $low] {
                    if {[net_loads [output_net $inst]] == 0} continue
                    set inst
                }]
                if {[llength $used] != 1} { lappend unread "$bit:[llength $used]_used"; continue }
                if {$used eq $high} { incr revision [expr {1 << $bit}] }
                set port "ahb_hrdata\[$bit\]"
                set reaches 0
                foreach register [registers_fed_by [output_net $used]] {
                    if {$port in [ports_driven_by $register]} { set reaches 1 }
                }
                if {!$reaches} { lappend unread "$bit:off_$port" }
            }

            # Compare the revision with the one that the RTL gives
            set source [open rtl/top/ahb_slave.sv]
            set rtl_text [read $source]
            close $source
            if {![regexp {ID_REVISION = 8'h([0-9A-Fa-f]{2})} $rtl_text -> rtl_hex]} { error "no ID_REVISION in rtl/top/ahb_slave.sv" }
            set expected [expr {"0x$rtl_hex"}]
            list [expr {[llength $missing] == 0 && [llength $split] == 0 && [llength $unread] == 0 && $revision == $expected}] \
                [format "8 bits, revision 0x%02X from the layout, 0x%02X in the RTL, widest centre distance %.3f um, at most %.1f um; missing: %s split: %s unread: %s" \
                    $revision $expected [um $widest] $spare_reach $missing $split $unread]
        }
    }
}
