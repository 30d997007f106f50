set eco_build $::env(ECO_BUILD)

# checkpoint of an ECO step, as database and DEF
proc save_eco_stage {name} {
    global eco_build
    write_db $eco_build/$name.odb
    write_def $eco_build/$name.def
}

# Every placed cell but the given ones is locked while the legalizer runs, so that only those move.
proc place_only {names} {
    set movable [dict create]
    foreach name $names {
        dict set movable $name 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set places [lmap inst $locked { $inst getLocation }]
    detailed_placement
    set moved 0
    foreach inst $locked place $places {
        $inst setPlacementStatus PLACED
        if {[$inst getLocation] ne $place} {
            incr moved
        }
    }
    if {$moved} {
        error "eco: the legalizer moved $moved locked cells"
    }
}

# each instance's cell, to find what a step added or resized
proc instance_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# wires of the nets whose ends changed since $before are taken off, for the incremental route; their names
proc unwire_changed {before} {
    set block [ord::get_db_block]
    set changed {}
    dict for {name pins} [net_ends] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        lappend changed $name
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return $changed
}

# worst slack of each corner, as the release's layout has it
proc read_release_slack {} {
    global eco_build
    source $eco_build/reports/release/slack.tcl
    return $release_slack
}

# every signal net with two pins or more has wires after the router
proc check_routed {} {
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted]} {
        error "eco: [llength $unrouted] nets without wires, such as [lrange $unrouted 0 4]"
    }
}
