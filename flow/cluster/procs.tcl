# the widest band of a block's height with no shape on the layer, {low high} in database units
proc free_band {master layer} {
    set spans {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $layer} {
                    lappend spans [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $layer} {
            lappend spans [list [$box yMin] [$box yMax]]
        }
    }
    lappend spans [list [$master getHeight] [$master getHeight]]
    set reach 0
    set band {0 0}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$low - $reach > [lindex $band 1] - [lindex $band 0]} {
            set band [list $reach $low]
        }
        set reach [expr {max($reach, $high)}]
    }
    return $band
}
