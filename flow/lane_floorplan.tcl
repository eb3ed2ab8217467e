# Lane floorplan

source [file dirname [info script]]/load.tcl

# Add up the cell area, and what the scan swap will add to it
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set swap_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
        set swap_growth [expr {$swap_growth + $twin_area - $area}]
    }
}

# Size a square core for the utilization target, on whole rows
# The side is the square root of the synthesized cell area, grown by the scan swap, over 0.58.
set row_height 0.27
set core_side [expr {sqrt(($cell_area + $swap_growth) / $core_utilization)}]
set core_side [expr {ceil($core_side / $row_height) * $row_height}]
set die_side [expr {$core_side + 2 * $core_margin}]
puts [format "lane: cells %.1f um2, scan swap %.1f um2, core %.3f um, die %.3f um" \
    $cell_area $swap_growth $core_side $die_side]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_side}] [expr {$core_margin + $core_side}]]
source $platform_dir/openRoad/make_tracks.tcl

# Record the sizes for the checks
set sizes [open $result_dir/sizes.txt w]
puts $sizes [format "cell_area_um2 %.3f" $cell_area]
puts $sizes [format "swap_growth_um2 %.3f" $swap_growth]
puts $sizes [format "core_side_um %.3f" $core_side]
puts $sizes [format "die_side_um %.3f" $die_side]
close $sizes

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

source [file dirname [info script]]/lane_pins.tcl

save_stage floorplan
