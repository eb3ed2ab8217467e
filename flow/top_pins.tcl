# Top pins

# Put ck_adc on the west edge, in the strip above the lanes, on an M6 track
# The router leaves a pin off the tracks with a violation.
set trunk_y [expr {$lane_bottom + $lane_side + $lane_clearance / 2}]
set track_y ""
foreach y [[$block findTrackGrid [[ord::get_db_tech] findLayer M6]] getGridY] {
    if {$track_y eq "" || abs([um $y] - $trunk_y) < abs($track_y - $trunk_y)} { set track_y [um $y] }
}
set trunk_y $track_y
place_pin -pin_name $clock_port -layer M6 -location [list 0.12 $trunk_y] -pin_size {0.24 0.032}

# Put every pin where release 1.1 has it
# A new revision must fit the chip's routing as the last one did, so the shapes come from release
# 1.1's abstract (the table's header names it) and not from the pin placer, which moved 736 of the 842
# pins when the spare cells changed the netlist. They are drawn in the database as the abstract gives
# them, since the pin command rounds a centre to the grid and lengthens odd-sized shapes by 1 nm.
set pin_table [open [file dirname [info script]]/tumaco_lin_pins.txt]
set placed_pins 0
while {[gets $pin_table line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line pin_name layer_name x1 y1 x2 y2
    set bterm [$block findBTerm $pin_name]
    if {$bterm eq "NULL"} { error "top pins: $pin_name of the pin table is not a port" }
    set corners [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $::dbu)}}]

    # Compare the clock pin, which the trunk's track decides
    if {$pin_name eq $clock_port} {
        set placed [[lindex [$bterm getBPins] 0] getBBox]
        if {$corners ne [list [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]]} {
            error "top pins: $clock_port stands at [$placed xMin] [$placed yMin], not where the pin table has it"
        }
        incr placed_pins
        continue
    }

    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer_name] {*}$corners
    $pin setPlacementStatus FIRM
    incr placed_pins
}
close $pin_table

# Check that no port is left without a pin
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { error "top pins: [$bterm getName] has no place in the pin table" }
}
puts "top pins: $placed_pins pins as the table has them"
