# Lane floor plan targets

set routing_top_layer M6
set spare_share {0.01 0.03}
set target_utilization 0.58
set placed_utilization {0.55 0.64}
set target_pin_layers {M3 M5}
set interface_groups {
    frame   {frame_data* frame_valid}
    hist    {hist_out* hist_in*}
    cor     {cor_data* cor_valid}
    control {rst_n div_phase* lane_index*}
    load    {ref_data* ref_valid coef_data* coef_addr* coef_wr coef_apply dly_value* dly_drift* dly_abs dly_load}
    est     {est_valid est_eg_sum* est_eg_last* est_q_sum* est_q_last*}
    stat    {stat_skip stat_hold stat_sat}
    scan    {scan_mode scan_enable scan_in* scan_out*}
}

proc level_checks {} {
    uplevel #0 {
        check core_square {
            list [expr {abs($core_width - $core_height) < 0.27}] [format "core %.2f x %.2f um" $core_width $core_height]
        }

        check utilization_setting {
            list [expr {$core_utilization == $target_utilization}] "the flow sizes the core at $core_utilization, the target is $target_utilization"
        }

        check utilization_placed {
            set use [utilization]
            lassign $placed_utilization low high
            list [expr {$use >= $low && $use <= $high}] [format "%.1f%% of the core, allowed %.0f%% to %.0f%% with scan and repair" [expr {100 * $use}] [expr {100 * $low}] [expr {100 * $high}]]
        }

        check pins_north {
            set off {}
            foreach bterm [signal_bterms] {
                if {[pin_side $bterm] ne "north"} { lappend off "[$bterm getName]:[pin_side $bterm]" }
            }
            list [expr {[llength $off] == 0}] "[llength [signal_bterms]] signal pins, [llength $off] off the north edge [lrange $off 0 3]"
        }

        check clock_pin_middle {
            set offset [expr {[pin_center_x [$block findBTerm ck_adc]] - $die_width / 2}]
            list [expr {abs($offset) <= 1.0 && [pin_side [$block findBTerm ck_adc]] eq "north"}] [format "ck_adc %.2f um from the middle of the north edge" $offset]
        }

        check pin_layers {
            set wrong {}
            foreach bterm [signal_bterms] {
                foreach layer [pin_layers $bterm] {
                    if {$layer ni $target_pin_layers} { lappend wrong "[$bterm getName]:$layer" }
                }
            }
            list [expr {[llength $wrong] == 0}] "[llength $wrong] pins off $target_pin_layers [lrange $wrong 0 3]"
        }

        check pin_spacing {
            set close {}
            foreach layer $target_pin_layers {
                set pitch [um [[[ord::get_db_tech] findLayer $layer] getPitchX]]
                set places {}
                foreach bterm [signal_bterms] {
                    if {[pin_layers $bterm] eq $layer} { lappend places [list [pin_center_x $bterm] [$bterm getName]] }
                }
                set places [lsort -real -index 0 $places]
                for {set i 1} {$i < [llength $places]} {incr i} {
                    set gap [expr {[lindex $places $i 0] - [lindex $places [expr {$i - 1}] 0]}]
                    if {$gap < 2 * $pitch - 0.001} { lappend close [lindex $places $i 1] }
                }
            }
            list [expr {[llength $close] == 0}] "[llength $close] pins closer than two tracks [lrange $close 0 3]"
        }

        check pin_groups {
            set spans {}
            set unmatched 0
            foreach {group patterns} $interface_groups {
                set xs {}
                foreach pattern $patterns {
                    foreach bterm [$block getBTerms] {
                        if {[string match $pattern [$bterm getName]]} { lappend xs [pin_center_x $bterm] }
                    }
                }
                if {![llength $xs]} { incr unmatched; continue }
                lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $group]
            }
            set spans [lsort -real -index 0 $spans]
            set overlaps {}
            for {set i 1} {$i < [llength $spans]} {incr i} {
                if {[lindex $spans $i 0] < [lindex $spans [expr {$i - 1}] 1]} {
                    lappend overlaps "[lindex $spans [expr {$i - 1}] 2]/[lindex $spans $i 2]"
                }
            }
            list [expr {[llength $overlaps] == 0 && $unmatched == 0}] "order [lmap span $spans {lindex $span 2}], interleaved: [llength $overlaps] $overlaps"
        }
    }
}
