# constraints cover every endpoint and input
proc check_constraints {} {
    with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks }
    if {[string trim $report] ne ""} {
        puts $report
        error "constraints leave paths untimed"
    }
}

# supply pins of every instance on a supply net
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne [$iterm getSigType]} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
    }
}

# macros fixed, on the site grid, inside the core and apart
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    set faults {}
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED" && [$macro getPlacementStatus] ne "FIXED"} {
            lappend faults "[$macro getName] not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "[$macro getName] outside the core"
        }
        if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
            lappend faults "[$macro getName] off the site grid"
        }
        foreach other $macros {
            if {$other eq $macro || [$other getName] < [$macro getName]} continue
            set other_box [$other getBBox]
            if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
                lappend faults "[$macro getName] overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "illegal macros: [join $faults {, }]"
    }
    return [llength $macros]
}

# cells by kind and threshold voltage, taps and fill apart
proc report_cell_mix {file} {
    set counts {}
    set flavors {}
    set physical 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            incr physical
            continue
        }
        regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> kind flavor
        dict incr counts $kind,$flavor
        dict incr flavors $flavor
    }
    set total [tcl::mathop::+ {*}[dict values $flavors]]
    set channel [open $file w]
    puts $channel [format "%-24s %8s %8s %8s" cell RVT LVT SLVT]
    foreach kind [lsort -unique [lmap key [dict keys $counts] { lindex [split $key ,] 0 }]] {
        puts $channel [format "%-24s %8s %8s %8s" $kind {*}[lmap flavor {R L SL} { expr {[dict exists $counts $kind,$flavor] ? [dict get $counts $kind,$flavor] : ""} }]]
    }
    puts $channel ""
    foreach flavor {R L SL} name {RVT LVT SLVT} {
        set count [expr {[dict exists $flavors $flavor] ? [dict get $flavors $flavor] : 0}]
        puts $channel [format "%-5s %7d %5.1f%%" $name $count [expr {100.0 * $count / $total}]]
    }
    puts $channel [format "%-5s %7d" cells $total]
    puts $channel [format "%-5s %7d" taps $physical]
    close $channel
}

# checkpoint of a stage, as database and DEF
proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
}

# signal and clock layers, and the share of each layer's tracks that global routing leaves free
proc routing_layers {signal clock adjustments} {
    set_routing_layers -signal $signal -clock $clock
    foreach {layers adjustment} $adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
}

# each signal net's pins with their cells and places, to find the nets whose ends an edit changed
proc net_ends {} {
    set ends {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set ends [$net getName] [lsort $pins]
    }
    return $ends
}

# markers in a report of the router's checker
proc count_violations {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}
