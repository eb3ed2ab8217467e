# Divided registers' clock arrival in one mode

set ::clock_tree_built 1
source [file dirname [info script]]/../flow/load.tcl
source [file dirname [info script]]/../flow/clock_balance.tcl
read_spef $::env(SPEF_FILE)

# Report the mean arrival of the registers behind each divider's clock mux, and of the mux inputs
set mode [file rootname [lindex [split [file tail $::env(SDC_FILE)] _] end]]
foreach gate [get_cells {*u_ck_d2?u_mux?u_gate *u_ck_d4?u_mux?u_gate}] {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set pins {}
    foreach pin [clock_sinks_below [get_full_name [get_nets -of_objects $output]]] {
        if {![string match fakeram* [get_property [$pin instance] ref_name]]} { lappend pins $pin }
    }
    set divided [get_pins -of_objects $gate -filter "name == A1"]
    set bypass [get_pins -of_objects $gate -filter "name == B1"]
    puts [format "bypass_offset %s %s %s: %d registers, mean %.1f ps, span %.1f to %.1f ps, mux inputs A1 %.1f B1 %.1f ps" \
        $level $corner $mode [llength $pins] [mean_arrival $pins] {*}[arrival_span $pins] \
        [pin_arrival $divided] [pin_arrival $bypass]]
}
