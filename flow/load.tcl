# Libraries, design and constraints

set level $::env(LEVEL)
set result_dir $::env(RESULT_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
file mkdir $result_dir
source [file dirname [info script]]/${level}_settings.tcl

# Read the corners asked for in all three thresholds, the slow one alone unless asked
# With two corners the slow one comes first and stays the default for reports.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ([info exists ::env(CORNER)] ? $::env(CORNER) : "slow")}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set corner_tag [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {RVT LVT SLVT} {
        foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$date.lib.gz
        }
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
    }
    foreach macro $memory_macros {
        read_liberty {*}$corner_option $lib_dir/$macro.lib
    }
    if {[dict exists $block_libs $corner]} {
        read_liberty {*}$corner_option [dict get $block_libs $corner]
    }
}
set corner [lindex $corners 0]

# Read the design: the netlist at the first stage, the database after it
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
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
    read_verilog $::env(INPUT_NETLIST)
    link_design $level
}

read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# Estimate clock wires on M5, which the tree will use, not the platform's average
set_wire_rc -clock -layer M5

set_dont_use $dont_use_cells

# Write the database and DEF of a stage
proc save_stage {name} {
    write_db $::result_dir/$name.odb
    write_def $::result_dir/$name.def
    puts "saved $::result_dir/$name.odb and $name.def"
}
