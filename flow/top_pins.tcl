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

# Put every other pin where release 1.1 has it
# A new revision must fit the chip's routing as the last one did, so the positions come from release
# 1.1's abstract (the table's header names it) and not from the pin placer, which moved 736 of the 842
# pins when the spare cells changed the netlist. Release 1.1's placer had kept each group in the span
# that the specification gives it.
set pin_table [open [file dirname [info script]]/tumaco_lin_pins.txt]
set placed_pins 0
while {[gets $pin_table line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line pin_name layer x y width height
    if {$pin_name eq $clock_port} continue
    if {[$block findBTerm $pin_name] eq "NULL"} { error "top pins: $pin_name of the pin table is not a port" }
    place_pin -pin_name $pin_name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed_pins
}
close $pin_table

# Check that no port is left to the placer
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "top pins: [$bterm getName] has no place in the pin table" }
}
puts "top pins: $placed_pins pins from the table, and $clock_port"
