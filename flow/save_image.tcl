# Layout picture

set level $::env(LEVEL)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/${level}_settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $memory_macros {
    read_lef $platform_dir/lef/$macro.lef
}
foreach block_lef $block_lefs {
    read_lef $block_lef
}
read_def $::env(DEF_FILE)

# Show cells, macros and pins, and leave the power grid out
set view {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $::image_resolution $::env(IMAGE_FILE)
}
set image_resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}]
gui::show $view false
puts "picture in $::env(IMAGE_FILE)"
