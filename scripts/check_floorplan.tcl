# floorplan and scan targets of the tile; placement may add placed_growth to the
# floorplan's utilization for port buffers and repairs
set targets {
    utilization 0.58
    placed_growth 0.06
    aspect 2.0
    corridor_share 0.3333333
    corridor_layer M6
    pin_layer M5
    supply_layer M6
    top_layer M6
    chains 2
}
set pin_order {
    link {beat_link*}
    neighbor {beat_vector* beat_exponent* beat_valid beat_hop_first beat_site_first beat_site_last beat_conjugate beat_negate rst}
    clock {clk}
    result {result_*}
    scan {scan_*}
}

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}
proc pass {text} {
    puts "pass $text"
}
proc near {value target tolerance} {
    expr {abs($value - $target) <= $tolerance}
}

# settings of the flow
namespace eval settings {
    foreach file {floorplan power_grid scan} {
        source [file join $::env(SETTINGS) $file.tcl]
    }
}
foreach {name value target} [list \
        core_utilization $settings::core_utilization [dict get $targets utilization] \
        core_aspect $settings::core_aspect [dict get $targets aspect] \
        corridor_share $settings::corridor_share [dict get $targets corridor_share] \
        scan_chains $settings::scan_chains [dict get $targets chains]] {
    if {[near $value $target 1e-6]} { pass "setting $name $value" } else { fault "setting $name is $value, not $target" }
}
foreach {name value target} [list \
        corridor_layer $settings::corridor_layer [dict get $targets corridor_layer] \
        pin_layer $settings::pin_layer [dict get $targets pin_layer] \
        supply_pin_layer $settings::supply_pin_layer [dict get $targets supply_layer] \
        top_signal_layer [lindex [split $settings::signal_layers -] 1] [dict get $targets top_layer]] {
    if {$value eq $target} { pass "setting $name $value" } else { fault "setting $name is $value, not $target" }
}

# designs
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer [dict get $targets top_layer]] getRoutingLevel]

proc microns {value} { ord::dbu_to_microns $value }
proc utilization {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    expr {$area / ([microns [$core dx]] * [microns [$core dy]])}
}

read_def $::env(FLOORPLAN_DEF)
set share [utilization [ord::get_db_block]]
if {[near $share [dict get $targets utilization] 0.01]} {
    pass [format "floorplan utilization %.1f%%" [expr {100 * $share}]]
} else {
    fault [format "floorplan utilization %.1f%%, not %.0f%%" [expr {100 * $share}] [expr {100 * [dict get $targets utilization]}]]
}
odb::dbChip_destroy [[ord::get_db] getChip]

read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set share [utilization $block]
set most [expr {[dict get $targets utilization] + [dict get $targets placed_growth]}]
if {$share <= $most} {
    pass [format "placed utilization %.1f%%" [expr {100 * $share}]]
} else {
    fault [format "placed utilization %.1f%% over %.0f%%" [expr {100 * $share}] [expr {100 * $most}]]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list die $die core $core] {
    set ratio [expr {double([$box dx]) / [$box dy]}]
    if {[near $ratio [dict get $targets aspect] 0.01]} {
        pass [format "%s %.3f x %.3f um" $name [microns [$box dx]] [microns [$box dy]]]
    } else {
        fault [format "%s is %.3f times as wide as tall" $name $ratio]
    }
}

# corridor: a blockage across the die, and no shape of the tile on its layer inside
set layer [$tech findLayer [dict get $targets corridor_layer]]
set pitch [$layer getPitchY]
set low [expr {[$die yMin] + [$die dy] * (1.0 - [dict get $targets corridor_share]) / 2.0}]
set high [expr {[$die yMin] + [$die dy] * (1.0 + [dict get $targets corridor_share]) / 2.0}]
set blocked 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] && [$box yMin] <= $low + $pitch && [$box yMax] >= $high - $pitch} {
        set blocked 1
    }
}
if {$blocked} {
    pass [format "%s blocked from %.3f to %.3f um" [$layer getName] [microns [expr {round($low)}]] [microns [expr {round($high)}]]]
} else {
    fault "no [$layer getName] blockage covers the corridor"
}
# layer and vertical extent of each segment and via of a routed wire
proc wire_spans {wire} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set spans {}
    set layer ""
    set last ""
    while {[set opcode [$decoder next]] != 12} {
        switch $opcode {
            0 - 1 - 2 - 3 {
                set layer [$decoder getLayer]
                set last ""
            }
            4 - 5 {
                set y [lindex [$decoder getPoint] 1]
                lappend spans $layer [expr {$last eq "" ? $y : min($y, $last)}] [expr {$last eq "" ? $y : max($y, $last)}]
                set last $y
            }
            6 - 7 {
                set via [expr {$opcode == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
                foreach via_layer [list [$via getBottomLayer] [$via getTopLayer]] {
                    lappend spans $via_layer $last $last
                }
                set layer [$decoder getLayer]
            }
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $spans
}

set intruders {}
set high_shapes {}
proc inside_band {box} {
    expr {[$box yMax] > $::low && [$box yMin] < $::high}
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layers [list [$via getTopLayer] [$via getBottomLayer]]
            } else {
                set layers [list [$box getTechLayer]]
            }
            foreach shape_layer $layers {
                if {$shape_layer eq $layer && [inside_band $box]} { lappend intruders [$net getName] }
                if {[$shape_layer getRoutingLevel] > $top_level} { lappend high_shapes [$net getName] }
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach {shape_layer bottom top} [wire_spans $wire] {
        if {$shape_layer eq $layer && $top > $low && $bottom < $high} { lappend intruders [$net getName] }
        if {[$shape_layer getRoutingLevel] > $top_level} { lappend high_shapes [$net getName] }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $layer && [inside_band $box]} { lappend intruders [$bterm getName] }
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high_shapes [$bterm getName] }
        }
    }
}
if {[llength $intruders]} {
    fault "[llength $intruders] shapes of the tile in the [$layer getName] corridor, such as [lrange [lsort -unique $intruders] 0 4]"
} else {
    pass "corridor free of the tile's shapes"
}
if {[llength $high_shapes]} {
    fault "shapes above [dict get $targets top_layer]: [lrange [lsort -unique $high_shapes] 0 4]"
} else {
    pass "nothing above [dict get $targets top_layer]"
}

# signal pins on the south edge in their layer and groups; supply pins on their layer
set groups {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne [dict get $targets supply_layer]} {
                    fault "supply pin $name on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set group ""
    dict for {candidate patterns} $pin_order {
        foreach pattern $patterns {
            if {$group eq "" && [string match $pattern $name]} { set group $candidate }
        }
    }
    if {$group eq ""} {
        fault "pin $name belongs to no group"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne [dict get $targets pin_layer] || [$box yMin] != [$die yMin]} {
                fault [format "pin %s on %s at %.3f um, not on the south edge on %s" $name [[$box getTechLayer] getName] [microns [$box yMin]] [dict get $targets pin_layer]]
            }
            dict lappend groups $group [$box xMin]
        }
    }
}
set east_end ""
dict for {group patterns} $pin_order {
    if {![dict exists $groups $group]} {
        fault "no pins of the $group group"
        continue
    }
    set places [lsort -integer [dict get $groups $group]]
    if {$east_end ne "" && [lindex $places 0] <= $east_end} {
        fault "the $group pins are not east of the group before them"
    } else {
        pass [format "%d %s pins from %.3f to %.3f um" [llength $places] $group [microns [lindex $places 0]] [microns [lindex $places end]]]
    }
    set east_end [lindex $places end]
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
if {[dict exists $groups clock] && abs([lindex [dict get $groups clock] 0] - $middle) > [ord::microns_to_dbu 1.0]} {
    fault "clock pin not in the middle of the south edge"
}

# scan chains from scan_in[i] to scan_out[i], through buffers and inverters
proc next_stop {net chain} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} { lappend found $bterm }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}
set stitched {}
set chain 0
while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended 0
    while {$net ne "NULL" && !$ended} {
        set stops [next_stop $net $chain]
        if {[llength $stops] != 1} {
            fault "chain $chain splits or stops after $length flops"
            break
        }
        set stop [lindex $stops 0]
        if {[string match *BTerm* [$stop getObjectType]] || [$stop getName] eq "scan_out\[$chain\]"} {
            set ended 1
            break
        }
        if {[dict exists $stitched [$stop getName]]} {
            fault "chain $chain loops at [$stop getName]"
            break
        }
        dict set stitched [$stop getName] $chain
        incr length
        set net [[$stop findITerm QN] getNet]
    }
    if {$ended} { pass "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\]" }
    incr chain
}
if {$chain != [dict get $targets chains]} {
    fault "$chain scan chains, not [dict get $targets chains]"
}
set loose {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![dict exists $stitched [$inst getName]]} {
        lappend loose [$inst getName]
    }
}
if {[llength $loose]} {
    fault "[llength $loose] scan flops in no chain, such as [lrange $loose 0 4]"
}

if {[llength $faults]} {
    puts "check_floorplan: [llength $faults] faults"
    exit 1
}
puts "check_floorplan: pass"
