# Single clock stage delay by cell and corner

foreach name {CORNER REPORT_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL inputs: $name is not given"
        exit 1
    }
}
set corner $::env(CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set work_dir [file dirname $::env(REPORT_FILE)]
file mkdir $work_dir

# Candidates and loads
# Each candidate stands three in a row behind a BUFx4, and the middle one is timed, so that its input
# slew is the one that its own kind gives at this corner. The loads are a wire's capacitance on each
# net besides the next cell's input: 3 fF for a delay chain and 15 fF for a tree stage.
set kinds {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
    HB1xp67 HB2xp67 HB3xp67 HB4xp67 INVx2 INVx4 INVx8 INVx13 CKINVDCx5p33 CKINVDCx8 CKINVDCx12 CKINVDCx20}
set flavours {R RVT L LVT SL SLVT SRAM SRAM}
set loads {3 15}
set input_slew [dict get {slow 30 typical 20 fast 15} $corner]

# Read every flavour's buffers and inverters
puts "stage: reading the $corner libraries"
foreach {suffix vt} $flavours {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz
}

# Write the chains as one netlist
set netlist $work_dir/stage_chains_$corner.v
set channel [open $netlist w]
puts $channel "module stage_chains ("
set chains {}
foreach kind $kinds {
    foreach {suffix vt} $flavours {
        foreach load $loads {
            lappend chains [list ${kind}_ASAP7_75t_$suffix $load c[llength $chains]]
        }
    }
}
puts $channel [join [lmap chain $chains { format "  input %s_in, output %s_out" [lindex $chain 2] [lindex $chain 2] }] ",\n"]
puts $channel ");"
foreach chain $chains {
    lassign $chain cell load name
    puts $channel "  wire ${name}_n0, ${name}_n1, ${name}_n2;"
    puts $channel "  BUFx4_ASAP7_75t_R ${name}_driver (.A(${name}_in), .Y(${name}_n0));"
    puts $channel "  $cell ${name}_first (.A(${name}_n0), .Y(${name}_n1));"
    puts $channel "  $cell ${name}_timed (.A(${name}_n1), .Y(${name}_n2));"
    puts $channel "  $cell ${name}_last (.A(${name}_n2), .Y(${name}_out));"
}
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design stage_chains

# Load the nets and drive the inputs
create_clock -name probe -period 1000
set_input_delay 0 -clock probe [all_inputs]
set_input_transition $input_slew [all_inputs]
foreach chain $chains {
    lassign $chain cell load name
    foreach net [list ${name}_n0 ${name}_n1 ${name}_n2] { set_load $load [get_nets $net] }
    set_load [expr {$load + 0.6}] [get_ports ${name}_out]
}

# Time the middle cell of each chain, rise and fall averaged
# A report runs first, because a pin's arrival read before any timing update crashes the timer.
sta::redirect_string_begin
report_checks -unconstrained -format end
sta::redirect_string_end
set report [open $::env(REPORT_FILE) w]
puts $report "# single stage at $corner_tag: cell load_ff delay_ps output_slew_ps"
foreach chain $chains {
    lassign $chain cell load name
    set input [get_pins ${name}_timed/A]
    set output [get_pins ${name}_timed/Y]
    set inverting [string match *INV* $cell]
    set delays {}
    foreach edge {rise fall} {
        set in_edge [expr {$inverting ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
        lappend delays [expr {[get_property $output arrival_max_$edge] - [get_property $input arrival_max_$in_edge]}]
    }
    set slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
    set line [format "%s %d %.2f %.2f" $cell $load [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}] $slew]
    puts $report $line
}
close $report
puts "stage: [llength $chains] chains timed at $corner_tag, $::env(REPORT_FILE)"
