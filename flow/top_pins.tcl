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

# Confine the pass-through input and its clock to the mouth of the channel between u_lane1 and u_lane2
set_io_pin_constraint -pin_names {pt_in* ck_pt} -region [format "bottom:%.3f-%.3f" $channel_west $channel_east]

# Leave the pass-through output at the north end of its corridor
set corridor_middle [expr {($channel_west + $channel_east) / 2}]
set_io_pin_constraint -pin_names {pt_out*} \
    -region [format "top:%.3f-%.3f" [expr {$corridor_middle - 16}] [expr {$corridor_middle + 16}]]

# Put the bus port west of it over u_lane1's column, and scan east of it over u_lane2's
set_io_pin_constraint -pin_names {ahb_* hclk hresetn} \
    -region [format "top:%.3f-%.3f" [dict get $columns 1] [expr {$corridor_middle - 17}]]
set_io_pin_constraint -pin_names {scan_*} \
    -region [format "top:%.3f-%.3f" [expr {$corridor_middle + 17}] [expr {[dict get $columns 2] + $lane_side}]]

# Samples in on the west edge, corrected samples out on the east
set_io_pin_constraint -pin_names {adc_* rst_n} -region [format "left:%.3f-%.3f" $lane_bottom [expr {$die_height - $core_margin}]]
set_io_pin_constraint -pin_names {out_*} -region [format "right:%.3f-%.3f" $lane_bottom [expr {$die_height - $core_margin}]]

# Keep pins two tracks apart
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -min_distance 2 -min_distance_in_tracks
