# Top floorplan

source [file dirname [info script]]/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc snap {value step} { expr {round($value / $step) * $step} }

# Find the lanes and memories
set lanes {}
foreach index {0 1 2 3} {
    set lane [$block findInst u_lane$index]
    if {$lane eq "NULL" || [[$lane getMaster] getName] ne "tumaco_lane"} { error "no lane u_lane$index" }
    lappend lanes $lane
}
set captures {}
set references {}
set profile ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_64x256"} {
        set profile $inst
    } elseif {$master in {fakeram_256x128 fakeram_256x64} && [regexp {g_lane\\?\[([0-3])} [$inst getName] -> index]} {
        dict set [expr {$master eq "fakeram_256x128" ? "captures" : "references"}] $index $inst
    }
}
if {[dict size $captures] != 4 || [dict size $references] != 4 || $profile eq ""} {
    error "expected four capture, four reference and one profile memory"
}

set lane_master [[lindex $lanes 0] getMaster]
set lane_side [um [$lane_master getWidth]]
if {[$lane_master getWidth] != [$lane_master getHeight]} { error "the lane is not square" }
set capture_master [[dict get $captures 0] getMaster]
set capture_width [um [$capture_master getWidth]]
set capture_height [um [$capture_master getHeight]]
set reference_width [um [[[dict get $references 0] getMaster] getWidth]]
set profile_width [um [[$profile getMaster] getWidth]]
set profile_height [um [[$profile getMaster] getHeight]]

# Derive the outline from its height
# The die must be tall enough for a lane on its south edge under a capture SRAM, with their
# clearances, and 2.2 times the height must hold the lane row with room for the port registers at
# both ends. The larger of the two heights stands, and the spare height goes into the strip between
# the lanes and the SRAMs, where the lane buses run.
set row_height 0.27
set site_width 0.054

# Keep the lanes on the site grid and the M3 and M5 tracks
# Lane origins a multiple of 0.432 um apart keep every copy's cells on the site grid and its pins on the
# top's tracks, so the channel is the widest that keeps the lane pitch on that grid within the limit.
set lane_grid 0.432
set lane_pitch [expr {floor(($lane_side + $lane_channel) / $lane_grid + 1e-6) * $lane_grid}]
set lane_channel [expr {$lane_pitch - $lane_side}]
set row_width [expr {4 * $lane_side + 3 * $lane_channel}]
set stack_height [expr {$lane_side + $lane_clearance + $capture_height + $north_clearance + $core_margin}]
set row_fit_height [expr {($row_width + 2 * ($port_margin + $core_margin)) / $aspect_ratio}]
set core_height [expr {max($stack_height, $row_fit_height) - 2 * $core_margin}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {[snap [expr {$aspect_ratio * $die_height}] $site_width]}]
set lane_start [snap [expr {($die_width - $row_width) / 2}] $lane_grid]
puts [format "top: lane %.3f um, stacked height %.3f um, row-fit height %.3f um, die %.3f x %.3f um, lane row %.3f um from x %.3f" \
    $lane_side $stack_height $row_fit_height $die_width $die_height $row_width $lane_start]

if {abs($die_width / $die_height - $aspect_ratio) > 0.002} {
    error [format "outline %.3f x %.3f is not %.1f:1" $die_width $die_height $aspect_ratio]
}
if {$lane_channel > 12.0} { error "lane channels of $lane_channel um are over 12 um" }
if {$lane_start - $core_margin < $port_margin - 0.06} { error "the lane row leaves no margin for the port registers" }

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place a macro and fix it
proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

# Place a memory with its M4 pins on the M4 tracks and fix it
# The router finds no access to pins off the tracks. The position is snapped down first, so that
# the placer's own snapping does not push a memory into the north clearance.
proc place_memory {inst x y orient} {
    set y [expr {floor($y / $::m4_pitch + 1e-6) * $::m4_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# Place the lanes in a row on the south edge of the die, west to east
# They sit on the die's edge, not the core's, so that no wire runs east under them.
set lane_bottom 0.0
for {set index 0} {$index < 4} {incr index} {
    set x [expr {$lane_start + $index * ($lane_side + $lane_channel)}]
    place_fixed [lindex $lanes $index] $x $lane_bottom R0
    dict set columns $index $x
}

# Place each lane's memories in its column, pin edges toward the column's middle
# The kit's memories have their pins on the west edge, so the capture SRAM at the west side is mirrored.
# The band hangs from the north clearance, so that every lane pin escapes into the strip below it:
# the SRAMs block M1 to M4 and the lanes M1 to M6.
set core_top [expr {$die_height - $core_margin}]
set m4_pitch [um [[[ord::get_db_tech] findLayer M4] getPitch]]
set band_bottom [expr {floor(($core_top - $north_clearance - $capture_height) / $m4_pitch + 1e-6) * $m4_pitch}]
set strip_height [expr {$band_bottom - $lane_bottom - $lane_side}]
if {$strip_height < $lane_clearance - 1e-6} { error "the strip under the SRAMs is $strip_height um, under $lane_clearance um" }
puts [format "top: SRAM band from y %.3f um, strip of %.3f um above the lanes" $band_bottom $strip_height]
# The short reference SRAM flanks the corridor on both sides, so in u_lane2's column the two swap
# sides. With the tall capture SRAM against it, wires across the corridor's walls and into its north
# end overflowed.
dict for {index x} $columns {
    set west [list [dict get $captures $index] MY]
    set east [list [dict get $references $index] R0]
    if {$index == 2} {
        set west [list [dict get $references $index] MY]
        set east [list [dict get $captures $index] R0]
    }
    place_memory [lindex $west 0] [expr {$x + $memory_halo}] $band_bottom [lindex $west 1]
    set east_width [um [[[lindex $east 0] getMaster] getWidth]]
    place_memory [lindex $east 0] [expr {$x + $lane_side - $memory_halo - $east_width}] $band_bottom [lindex $east 1]
}

# Place the profile SRAM against the north edge of the core, in the middle of u_lane1's column
# Mirrored, its pins face east onto the logic above u_lane1's reference SRAM. It is not turned, since
# its M4 supply pins must cross the grid's M5 straps.
set column [dict get $columns 1]
set middle [expr {$column + $lane_side / 2}]
set profile_x [snap [expr {$middle - $profile_width / 2}] $site_width]
set profile_y [expr {$die_height - $core_margin - $memory_halo - $profile_height}]
place_memory $profile $profile_x $profile_y MY

# Keep cells off the memories' halos
foreach inst [concat [dict values $captures] [dict values $references] [list $profile]] {
    set box [$inst getBBox]
    set halo [dbu $memory_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Keep the top's logic out of the channel's mouth and the corridor's south half
# The lane buses cross the pass-through in the strip under the SRAMs that flank the corridor, and
# logic placed there or in the corridor wires across those SRAMs on M6 alone. The estimator packed
# both places until global routing overflowed. The blockages are soft, so that buffers may still go in.
set west_box [[dict get $references 1] getBBox]
set east_box [[dict get $references 2] getBBox]
set halo [dbu $memory_halo]
set lane_top [dbu [expr {$lane_bottom + $lane_side}]]
set corridor_middle_y [dbu [expr {($lane_bottom + $lane_side + $die_height - $core_margin) / 2}]]
set mouth [odb::dbBlockage_create $block [expr {[$west_box xMin] - $halo}] $lane_top \
    [expr {[$east_box xMax] + $halo}] [dbu $band_bottom]]
$mouth setSoft
set corridor_south [odb::dbBlockage_create $block [expr {[$west_box xMax] + $halo}] [dbu $band_bottom] \
    [expr {[$east_box xMin] - $halo}] $corridor_middle_y]
$corridor_south setSoft

# Fence the pass-through stages
# The first stage fills the channel between u_lane1 and u_lane2 in even bands, the second the north
# half of the corridor above it, which the memory columns leave free. Every row of the channel carries
# one wire per bit whatever the order, so the first stage is spread out to keep its pins sparse: left
# free, it gathered at the channel's north end, and fenced next to its pins, it gathered there, and
# both overflowed the channel in global routing.
# The bands leave a column on the channel's east side free. The detailed placer keeps every other
# cell out of a fence, so with the whole channel fenced the port buffers and the stage's output
# inverters were pushed above the lanes, and each bit ran up and down the channel three times.
set channel_west [expr {[dict get $columns 1] + $lane_side}]
set channel_east [dict get $columns 2]
set band_east [snap [expr {$channel_west + $first_stage_width}] $site_width]
set band_height [expr {$lane_side / $first_stage_bands}]
set first_groups {}
for {set band 0} {$band < $first_stage_bands} {incr band} {
    set region [odb::dbRegion_create $block pass_through_south_$band]
    set bottom [expr {$lane_bottom + $band * $band_height}]
    odb::dbBox_create $region [dbu $channel_west] [dbu $bottom] [dbu $band_east] [dbu [expr {$bottom + $band_height}]]
    lappend first_groups [odb::dbGroup_create $region pass_through_south_$band]
}
set corridor_west [expr {$channel_west - $memory_halo}]
set corridor_east [expr {$channel_east + $memory_halo}]
set second_region [odb::dbRegion_create $block pass_through_north]
set north_half [expr {($lane_bottom + $lane_side + $die_height - $core_margin) / 2}]
odb::dbBox_create $second_region [dbu $corridor_west] [dbu $north_half] \
    [dbu $corridor_east] [dbu [expr {$die_height - $core_margin}]]
set second_group [odb::dbGroup_create $second_region pass_through_north]

# Find the stages from the pass-through ports, through any buffers
proc flops_from {net direction} {
    set found {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$direction eq "load" && [$iterm isInputSignal]} {
                if {[regexp {^(DFF|SDF)} $master]} { lappend found $inst } \
                elseif {[regexp {^(BUF|INV)} $master]} { lappend frontier [[$inst findITerm Y] getNet] }
            }
            if {$direction eq "driver" && [$iterm isOutputSignal]} {
                if {[regexp {^(DFF|SDF)} $master]} { lappend found $inst } \
                elseif {[regexp {^(BUF|INV)} $master]} { lappend frontier [[$inst findITerm A] getNet] }
            }
        }
    }
    return $found
}
proc port_flops {pattern direction} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend found {*}[flops_from [$bterm getNet] $direction] }
    }
    lsort -unique $found
}
set first_stage {}
foreach index [lsort -integer [lmap bterm [$block getBTerms] {
        if {![regexp {^pt_in\[([0-9]+)\]$} [$bterm getName] -> bit]} continue
        set bit
    }]] {
    lappend first_stage {*}[port_flops "pt_in\\\[$index\\\]" load]
}
set second_stage [port_flops {pt_out\[*} driver]
set position 0
foreach inst $first_stage {
    [lindex $first_groups [expr {$position * $first_stage_bands / [llength $first_stage]}]] addInst $inst
    incr position
}
foreach inst $second_stage { $second_group addInst $inst }
puts "pass-through: [llength $first_stage] flops in the channel, [llength $second_stage] at the north edge"

# Fence the sample input registers in the west margin and the output registers in the east margin
set lane_end [expr {$lane_start + $row_width}]
set input_region [odb::dbRegion_create $block sample_input]
odb::dbBox_create $input_region [dbu $core_margin] [dbu $core_margin] [dbu $lane_start] [dbu $core_top]
set input_group [odb::dbGroup_create $input_region sample_input]
set output_region [odb::dbRegion_create $block sample_output]
odb::dbBox_create $output_region [dbu $lane_end] [dbu $core_margin] [dbu [expr {$die_width - $core_margin}]] [dbu $core_top]
set output_group [odb::dbGroup_create $output_region sample_output]
set input_registers [port_flops {adc_*} load]
set output_registers [port_flops {out_*} driver]
foreach inst $input_registers { $input_group addInst $inst }
foreach inst $output_registers { $output_group addInst $inst }
puts "samples: [llength $input_registers] input registers in the west margin, [llength $output_registers] output registers in the east margin"

# Record the sizes for the checks
set sizes [open $result_dir/sizes.txt w]
puts $sizes [format "lane_side_um %.3f" $lane_side]
puts $sizes [format "stack_height_um %.3f" $stack_height]
puts $sizes [format "row_fit_height_um %.3f" $row_fit_height]
puts $sizes [format "core_height_um %.3f" $core_height]
puts $sizes [format "die_width_um %.3f" $die_width]
puts $sizes [format "die_height_um %.3f" $die_height]
puts $sizes [format "lane_row_um %.3f" $row_width]
puts $sizes [format "lane_start_um %.3f" $lane_start]
puts $sizes [format "band_bottom_um %.3f" $band_bottom]
puts $sizes [format "strip_height_um %.3f" $strip_height]
close $sizes

# Keep the revision cells through every repair
# Each bit of the ID register's revision field comes from one of a pair of tie cells, and a metal-only
# revision moves the bit's net to the other. Repair may otherwise resize, swap or copy them.
set revision_cells [lmap inst [$block getInsts] {
    if {![regexp {u_revision_bit\.u_tie_(high|low)$} [$inst getName]]} continue
    set inst
}]
if {[llength $revision_cells] != 16} { error "expected 16 revision tie cells, found [llength $revision_cells]" }
foreach inst $revision_cells {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
}
puts "revision: [llength $revision_cells] tie cells kept"

# Insert taps and end caps, with rows cut round the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $memory_halo -halo_width_y $memory_halo

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

source [file dirname [info script]]/top_pins.tcl

save_stage floorplan
