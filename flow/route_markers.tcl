# Route again around router markers

# Read the markers of a checker report as {nets instances layer box}
proc read_markers {file_name} {
    set markers {}
    set report [open $file_name]
    while {[gets $report line] >= 0} {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set nets {}
            set instances {}
            foreach {match name} [regexp -all -inline {net:(\S+)} $sources] { lappend nets [string map {\\ {}} $name] }
            foreach {match name} [regexp -all -inline {inst:(\S+)} $sources] { lappend instances [string map {\\ {}} $name] }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
            lappend markers [list $nets $instances $layer [list $x1 $y1 $x2 $y2]]
        }
    }
    close $report
    return $markers
}

# Route the marked nets again, up to three rounds, and stop with any marker left
# Each round's route writes its own report, so route_drc.rpt keeps the route before the first round.
# A marker against a hardened block's edge comes back on every plain re-route. In the first build of
# release 1.2 the functional ECO took the pass-through net pt_in[251] down from M7 to M6 beside a
# lane, where the via's M6 stands too close to the lane's M6 obstruction, and the global route
# keeps that guide. For such a net the marker's layer is blocked along the whole edge, and the net
# gets one guide on every layer over its old guides and the edge, so that it can leave M7 past the
# block's end.
set units [$block getDbUnitsPerMicron]
set edge_reach [expr {round(1.0 * $units)}]
set strip_margin [expr {round(0.1 * $units)}]
set tech [$block getTech]
set die [$block getDieArea]
for {set round 0} {1} {incr round} {
    detailed_route -check_only -output_drc $result_dir/reports/route_check.rpt
    set markers [read_markers $result_dir/reports/route_check.rpt]
    if {![llength $markers] || $round == 3} break

    # A marker that names no signal net gets no change here, so a route would leave it as it is
    set signal_marked 0
    foreach marker $markers {
        foreach name [lindex $marker 0] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { set signal_marked 1 }
        }
    }
    if {!$signal_marked} break
    puts "route markers: round [expr {$round + 1}], [llength $markers] markers"

    # Block the marker's layer along a block edge that it touches
    set blockages {}
    set widened [dict create]
    foreach marker $markers {
        lassign $marker nets instances layer_name box
        lassign [lmap value $box {expr {round($value * $units)}}] x1 y1 x2 y2
        foreach name $instances {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
            set outline [$inst getBBox]
            if {abs($x1 - [$outline xMax]) < $edge_reach || abs($x2 - [$outline xMin]) < $edge_reach} {
                set strip [list [expr {$x1 - $strip_margin}] [$outline yMin] [expr {$x2 + $strip_margin}] [$outline yMax]]
            } elseif {abs($y1 - [$outline yMax]) < $edge_reach || abs($y2 - [$outline yMin]) < $edge_reach} {
                set strip [list [$outline xMin] [expr {$y1 - $strip_margin}] [$outline xMax] [expr {$y2 + $strip_margin}]]
            } else {
                continue
            }
            lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$strip]
            foreach net_name $nets { dict lappend widened $net_name $strip }
            puts "route markers: $layer_name blocked along $name's edge, [lmap value $strip {format %.3f [expr {double($value) / $units}]}]"
        }
    }

    # Take the marked nets' wires off, and widen the guides of those beside a block
    foreach marker $markers {
        foreach name [lindex $marker 0] {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "route markers: no net $name in the block" }
            if {[$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            if {[dict exists $widened $name]} {
                set left [$die xMax]
                set bottom [$die yMax]
                set right [$die xMin]
                set top [$die yMin]
                set layers {}
                foreach guide [$net getGuides] {
                    set guide_box [$guide getBox]
                    set left [expr {min($left, [$guide_box xMin])}]
                    set bottom [expr {min($bottom, [$guide_box yMin])}]
                    set right [expr {max($right, [$guide_box xMax])}]
                    set top [expr {max($top, [$guide_box yMax])}]
                }
                foreach strip [dict get $widened $name] {
                    lassign $strip sx1 sy1 sx2 sy2
                    set left [expr {max([$die xMin], min($left, $sx1 - $edge_reach))}]
                    set bottom [expr {max([$die yMin], min($bottom, $sy1 - $edge_reach))}]
                    set right [expr {min([$die xMax], max($right, $sx2 + $edge_reach))}]
                    set top [expr {min([$die yMax], max($top, $sy2 + $edge_reach))}]
                }
                $net clearGuides
                foreach layer [$tech getLayers] {
                    if {[$layer getType] ne "ROUTING"} continue
                    if {[$layer getRoutingLevel] > [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]} continue
                    odb::dbGuide_create $net $layer $layer [odb::Rect $left $bottom $right $top] 0
                }
                puts "route markers: $name guided over [lmap value [list $left $bottom $right $top] {format %.3f [expr {double($value) / $units}]}]"
            }
            puts "route markers: $name routed again"
        }
    }
    detailed_route -output_drc $result_dir/reports/route_markers_[expr {$round + 1}].rpt \
        -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] -verbose 1

    # Lift the strips
    foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
}
puts "route markers: [llength $markers] left"
if {[llength $markers]} {
    error "route markers: [llength $markers] markers left after the re-routes, see $result_dir/reports/route_check.rpt"
}
