# Lane pins

# Place the clock at the middle of the north edge
set die [$block getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
# Put it on an M5 track, since the router reaches M5 only on its grid
set clock_x [expr {0.012 + round(($die_width / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name $clock_port -layer M5 -location [list $clock_x [expr {$die_height - 0.12}]] \
    -pin_size {0.024 0.24}

# Share the rest of the edge among the groups by pin count
set members {}
set total 0
foreach {group patterns} $pin_groups {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    }
    dict set members $group $names
    incr total [llength $names]
}
set edge_start 1.0
set usable [expr {$die_width - 2 * $edge_start}]
set position $edge_start
dict for {group names} $members {
    set stop [expr {$position + $usable * [llength $names] / double($total)}]
    set_io_pin_constraint -pin_names $names -region [format "top:%.3f-%.3f" $position $stop]
    set_io_pin_constraint -group -order -pin_names $names
    puts [format "pins %-8s %4d  %7.2f to %7.2f um" $group [llength $names] $position $stop]
    set position $stop
}

# Keep pins two tracks apart
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks
