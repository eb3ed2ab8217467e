# Picture of the ECO's cells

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

# Frame the new cells with a margin, in microns
set block [ord::get_db_block]
set units [$block getDefUnits]
set margin $::env(IMAGE_MARGIN)
set cells [lsort [lmap inst [$block getInsts] { expr {[string match $::env(CELL_PATTERN) [$inst getName]] ? $inst : [continue]} }]]
if {![llength $cells]} { error "no cell matches $::env(CELL_PATTERN)" }
set xs {}
set ys {}
foreach inst $cells {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set area [list [expr {[tcl::mathfunc::min {*}$xs] / double($units) - $margin}] \
    [expr {[tcl::mathfunc::min {*}$ys] / double($units) - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] / double($units) + $margin}] \
    [expr {[tcl::mathfunc::max {*}$ys] / double($units) + $margin}]]
puts "picture of [llength $cells] cells in the area $area um"

# Show the cells without other wiring, and mark the new cells and their routed nets
set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach inst $::cells {
        gui::highlight_inst [$inst getName] 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { gui::highlight_net [$net getName] 1 }
        }
    }
    save_image -area $::area -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
}
gui::show $view false
puts "picture in $::env(IMAGE_FILE)"
