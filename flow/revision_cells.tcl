# Revision cell pairs

# Find both tie cells of each revision bit
set block [ord::get_db_block]
set revision_pairs {}
foreach inst [$block getInsts] {
    if {[regexp {revision_bits\\?\[([0-7])\\?\]\.u_revision_bit\.u_tie_(high|low)$} [$inst getName] -> bit kind]} {
        dict set revision_pairs $bit $kind $inst
    }
}

# Move each unused twin beside the cell that gives the bit
# A metal-only revision then moves the bit's net by a cell's width. The twin goes on the side with
# more room to the core's edge, and the legalizer settles both cells.
set core [$block getCoreArea]
for {set bit 0} {$bit < 8} {incr bit} {
    if {![dict exists $revision_pairs $bit high] || ![dict exists $revision_pairs $bit low]} {
        error "revision bit $bit lacks one of its tie cells"
    }
    set used {}
    set twin {}
    foreach kind {high low} {
        set inst [dict get $revision_pairs $bit $kind]
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        if {$loads > 0} { lappend used $inst } else { lappend twin $inst }
    }
    if {[llength $used] != 1} { error "revision bit $bit is taken from [llength $used] tie cells, not one" }

    lassign [$used getLocation] x y
    set width [[$used getMaster] getWidth]
    if {$x - [$core xMin] > [$core xMax] - $x - $width} {
        set twin_x [expr {$x - [[$twin getMaster] getWidth]}]
    } else {
        set twin_x [expr {$x + $width}]
    }
    lassign [$twin getLocation] old_x old_y
    $twin setOrient [$used getOrient]
    $twin setLocation $twin_x $y
    $twin setPlacementStatus PLACED
    puts [format "revision bit %d: %s gives it, %s moved %.2f um beside it" $bit \
        [[$used getMaster] getName] [[$twin getMaster] getName] \
        [expr {hypot($twin_x - $old_x, $y - $old_y) / double([$block getDbUnitsPerMicron])}]]
}
