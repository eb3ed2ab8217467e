# Spare registers in check_setup reports

# Leave the spare registers out of a check_setup report's unclocked pins
# A spare register keeps its clock pin on its group's tie cell until a metal-only change wires it, so it is
# unclocked by design. Any other unclocked pin stays in the report, under a count without the spares.
proc drop_spare_clock_pins {text} {
    set kept {}
    set spares 0
    foreach line [split $text "\n"] {
        if {[string match {*spare_*_register_*/CLK} [string trim $line]]} {
            incr spares
        } else {
            lappend kept $line
        }
    }
    set text [string trim [join $kept "\n"]]
    if {$spares == 0} { return $text }
    if {![regexp {Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.} $text header count]} {
        error "spare register clock pins without the unclocked pin count: $text"
    }
    set others [expr {$count - $spares}]
    if {$others < 0} { error "more spare register clock pins ($spares) than unclocked pins ($count)" }
    if {$others == 0} {
        set replacement ""
    } else {
        set replacement "Warning: There are $others unclocked register/latch pins, spare registers aside."
    }
    set index [string first $header $text]
    return [string trim [string replace $text $index [expr {$index + [string length $header] - 1}] $replacement]]
}
