# floorplan, pin and scan targets of the cluster, held against its settings and its placed design
set targets {
    aspect 1.4
    tile_channel 10.0
    sram_channel {6.0 10.0}
    top_layer M7
    supply_layer M9
    south_layers {M5}
    north_layers {M5 M7}
    west_layers {M4 M6}
    core_chains 16
    config_chain 16
}
set south_ports {link_* clk}
set north_ports {halo_* red_*}
set west_ports {reg_* cfg_clk rst_n cfg_rst_n scan_*}

# the SRAM channels are soft keep-outs: repair buffers and tie cells may use them, other cells a little
set channel_cells {^(BUF|INV|HB|TIE|TAP|FILLER|DECAP)}
set channel_logic_share 0.05

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}
proc pass {text} {
    puts "pass $text"
}

# settings of the flow
namespace eval settings {
    set platform $::env(PLATFORM_DIR)
    foreach file {floorplan power_grid scan macros} {
        source [file join $::env(SETTINGS) $file.tcl]
    }
}
foreach {name value target} [list \
        die_aspect $settings::die_aspect [dict get $targets aspect] \
        top_signal_layer [lindex [split $settings::signal_layers -] 1] [dict get $targets top_layer] \
        supply_pin_layer $settings::supply_pin_layer [dict get $targets supply_layer] \
        core_chains $settings::core_chains [dict get $targets core_chains] \
        config_chain $settings::config_chain [dict get $targets config_chain]] {
    if {$value eq $target} { pass "setting $name $value" } else { fault "setting $name is $value, not $target" }
}
if {$settings::tile_channel <= [dict get $targets tile_channel]} {
    pass "setting tile_channel $settings::tile_channel um"
} else {
    fault "setting tile_channel $settings::tile_channel um over [dict get $targets tile_channel]"
}
foreach {name layer edge} [list south_pin_layer $settings::south_pin_layer south_layers \
        north_pin_layer $settings::north_pin_layer north_layers west_pin_layer $settings::west_pin_layer west_layers] {
    if {$layer in [dict get $targets $edge]} { pass "setting $name $layer" } else { fault "setting $name is $layer" }
}

# design
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $settings::macro_lefs {
    read_lef $lef
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer [dict get $targets top_layer]] getRoutingLevel]
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} { ord::dbu_to_microns $value }
proc overlap {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
proc covers {a b} {
    expr {[$a xMin] <= [$b xMin] && [$a yMin] <= [$b yMin] && [$a xMax] >= [$b xMax] && [$a yMax] >= [$b yMax]}
}

# outline
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - [dict get $targets aspect]) <= 0.01 * [dict get $targets aspect]} {
    pass [format "die %.3f x %.3f um, %.3f times as wide as tall" [microns [$die dx]] [microns [$die dy]] $ratio]
} else {
    fault [format "die %.3f x %.3f um is %.3f times as wide as tall" [microns [$die dx]] [microns [$die dy]] $ratio]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# SRAM band: pairs west to east in the settings' order, the west one mirrored, flush with the north core edge
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $settings::sram_master} continue
    if {![regexp $settings::sram_name_pattern [$inst getName] -> field bank]} {
        fault "SRAM [$inst getName] names no field and bank"
        continue
    }
    dict set srams $field$bank $inst
}
set order [lmap inst [lsort -integer -index 1 [lmap {name inst} $srams { list $inst [[$inst getBBox] xMin] }]] { lindex $inst 0 }]
set expected [concat {*}$settings::sram_pairs]
set found [lmap inst $order { dict get [lreverse $srams] $inst }]
if {$found eq $expected} {
    pass "[llength $found] SRAMs west to east as $expected"
} else {
    fault "SRAMs west to east as $found, not $expected"
}
set channel_shares {}
set channel_least [lindex [dict get $targets sram_channel] 0]
set channel_most [lindex [dict get $targets sram_channel] 1]
foreach pair $settings::sram_pairs {
    lassign $pair west east
    if {![dict exists $srams $west] || ![dict exists $srams $east]} {
        fault "no SRAM pair $pair"
        continue
    }
    set west [dict get $srams $west]
    set east [dict get $srams $east]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
        fault "pair $pair in [$west getOrient] and [$east getOrient], not MY and R0"
    }
    set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {$gap < $channel_least || $gap > $channel_most} {
        fault [format "pair %s has a channel of %.3f um" $pair $gap]
    }
    foreach inst [list $west $east] {
        if {[$core yMax] - [[$inst getBBox] yMax] >= $row_height} {
            fault "[$inst getName] is not flush with the north core edge"
        }
    }
    set blocked 0
    set channel [odb::new_Rect [[$west getBBox] xMax] [[$west getBBox] yMin] [[$east getBBox] xMin] [[$east getBBox] yMax]]
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] && [covers [$blockage getBBox] $channel]} {
            set blocked 1
        }
    }
    if {!$blocked} {
        fault "no soft blockage over the channel of pair $pair"
    }
    set logic 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [regexp $channel_cells [[$inst getMaster] getName]]} continue
        if {[overlap [$inst getBBox] $channel]} {
            set logic [expr {$logic + [microns [[$inst getBBox] getDX]] * [microns [[$inst getBBox] getDY]]}]
        }
    }
    set share [expr {$logic / ([microns [$channel dx]] * [microns [$channel dy]])}]
    if {$share > $channel_logic_share} {
        fault [format "logic fills %.1f%% of the channel of pair %s" [expr {100 * $share}] $pair]
    }
    lappend channel_shares [format %.1f%% [expr {100 * $share}]]
}
pass [format "SRAM pairs mirrored about their channels, flush with the north core edge at %.3f um" [microns [$core yMax]]]
pass "logic in the SRAM channels: [join $channel_shares {, }]"
set band_low [tcl::mathfunc::min {*}[lmap inst $order { [$inst getBBox] yMin }]]
set band_west [tcl::mathfunc::min {*}[lmap inst $order { [$inst getBBox] xMin }]]
set band_east [tcl::mathfunc::max {*}[lmap inst $order { [$inst getBBox] xMax }]]

# tiles: R0 in their slots of a 3 x 3 grid under the band, centre free, channels at most tile_channel
set tile_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $settings::tile_master} { incr tile_count }
}
if {$tile_count != [dict size $settings::tile_slots]} {
    fault "$tile_count tiles, not [dict size $settings::tile_slots]"
}
set columns {}
set rows {}
dict for {name slot} $settings::tile_slots {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fault "no tile $name"
        continue
    }
    lassign $slot column row
    dict lappend columns $column [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    dict lappend rows $row [[$inst getBBox] yMin] [[$inst getBBox] yMax]
    if {[$inst getOrient] ne "R0"} {
        fault "$name in [$inst getOrient], not R0"
    }
    if {[[$inst getBBox] yMax] > $band_low} {
        fault "$name reaches into the SRAM band"
    }
    set blocked 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [covers [$blockage getBBox] [$inst getBBox]]} {
            set blocked 1
        }
    }
    if {!$blocked} {
        fault "no hard blockage over $name"
    }
    foreach cell [$block getInsts] {
        if {![[$cell getMaster] isBlock] && [overlap [$cell getBBox] [$inst getBBox]]} {
            fault "[$cell getName] placed over $name"
            break
        }
    }
}
foreach {kind spans} [list column $columns row $rows] {
    set edges {}
    foreach index [lsort -integer [dict keys $spans]] {
        set values [dict get $spans $index]
        if {[llength [lsort -unique [lmap {low high} $values { set low }]]] != 1} {
            fault "tiles of $kind $index are not aligned"
        }
        lappend edges [lindex $values 0] [lindex $values 1]
    }
    foreach {low high} [lrange $edges 1 end-1] {
        set channel [microns [expr {$high - $low}]]
        if {$channel > [dict get $targets tile_channel] || $channel < 0} {
            fault [format "a %s channel of %.3f um" $kind $channel]
        } else {
            pass [format "%s channel %.3f um" $kind $channel]
        }
    }
    if {$kind eq "column"} {
        set off [microns [expr {([lindex $edges 0] + [lindex $edges end]) / 2 - ([$core xMin] + [$core xMax]) / 2}]]
        if {abs($off) > 1.0} {
            fault [format "tile grid %.3f um off the centre" $off]
        } else {
            pass [format "tile grid centred within %.3f um" $off]
        }
    }
}
if {[dict size $columns] != 3 || [dict size $rows] != 3} {
    fault "tiles in [dict size $columns] columns and [dict size $rows] rows, not 3 x 3"
}
dict for {name slot} $settings::tile_slots {
    if {$slot eq {1 1}} {
        fault "$name in the centre slot"
    }
}

# pins: edges and layers, each tile's link slot under its column, clk in the middle
proc edge_of {box} {
    global die
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}
set slot_width [llength [lsearch -all -glob [lmap mterm [[[ord::get_db] findMaster $settings::tile_master] getMTerms] { $mterm getName }] "$settings::link_slot_pin\\\[*"]]
set pin_faults 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set edge [edge_of $box]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne [dict get $targets supply_layer]} {
                    fault "supply pin $name on $layer"
                    incr pin_faults
                }
                continue
            }
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fault "pin $name on $layer, above [dict get $targets top_layer]"
                incr pin_faults
            }
            set side ""
            foreach candidate {south north west} {
                foreach pattern [set ${candidate}_ports] {
                    if {$side eq "" && [string match $pattern $name]} { set side $candidate }
                }
            }
            if {$side eq ""} {
                fault "pin $name belongs to no edge"
                incr pin_faults
                continue
            }
            if {$edge ne $side || $layer ni [dict get $targets ${side}_layers]} {
                fault "pin $name on the $edge edge on $layer, not on the $side edge on [dict get $targets ${side}_layers]"
                incr pin_faults
                continue
            }
            if {$side eq "north" && ([$box xMin] < $band_west || [$box xMax] > $band_east)} {
                fault "pin $name beyond the SRAM band"
                incr pin_faults
            }
            if {[regexp "^$settings::link_port\\\[(\[0-9\]+)\\\]$" $name -> bit]} {
                set tile [$block findInst u_tile[expr {$bit / $slot_width}]]
                if {$tile eq "NULL" || [$box xMin] < [[$tile getBBox] xMin] || [$box xMax] > [[$tile getBBox] xMax]} {
                    fault "pin $name outside the column of its tile"
                    incr pin_faults
                }
            }
            if {$name eq $settings::clock_pin && abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2) > [ord::microns_to_dbu 1.0]} {
                fault "clock pin not in the middle of the south edge"
                incr pin_faults
            }
        }
    }
}
if {!$pin_faults} {
    pass "pins on their edges and layers, link slots under their tiles' columns, clk in the middle"
}

# nothing above the top layer but the supply; the grid reaches the supply layer
set high {}
set supply_top 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$net getSigType] in {POWER GROUND}} {
                set supply_top [expr {max($supply_top, $level)}]
            } elseif {$level > $top_level} {
                lappend high [$net getName]
            }
        }
    }
}
if {[llength $high]} {
    fault "signal shapes above [dict get $targets top_layer]: [lrange [lsort -unique $high] 0 4]"
} else {
    pass "no signal shape above [dict get $targets top_layer]"
}
if {$supply_top != [[$tech findLayer [dict get $targets supply_layer]] getRoutingLevel]} {
    fault "the grid ends below [dict get $targets supply_layer]"
} else {
    pass "the grid reaches [dict get $targets supply_layer]"
}

# clock port of a flop, through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# the next scan input, tile scan pin or scan_out port after a net, through buffers and inverters
proc next_stops {net chain} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} { lappend found [list port $bterm] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list tile $iterm]
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}

# chains: scan_in[i], flops of one clock, for i < 16 tile i / 2's chain i mod 2, then scan_out[i]
set stitched {}
set successor {}
for {set chain 0} {$chain <= [dict get $targets config_chain]} {incr chain} {
    set clock [expr {$chain < [dict get $targets core_chains] ? $settings::core_clock : $settings::config_clock}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fault "no scan_in\[$chain\]"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set tiles {}
    set ended 0
    set previous ""
    while {!$ended} {
        set stops [next_stops $net $chain]
        if {[llength $stops] != 1} {
            fault "chain $chain splits or stops after $length flops"
            break
        }
        lassign [lindex $stops 0] kind stop
        switch $kind {
            port {
                set ended 1
            }
            tile {
                set tile [$stop getInst]
                regexp {\[([0-9]+)\]} [[$stop getMTerm] getName] -> index
                lappend tiles "[$tile getName] $index"
                set net [[$tile findITerm "scan_out\[$index\]"] getNet]
                if {$previous ne ""} {
                    dict set successor $previous ""
                }
                set previous ""
                if {$net eq "NULL"} {
                    fault "chain $chain stops in [$tile getName]"
                    break
                }
            }
            flop {
                if {[dict exists $stitched [$stop getName]]} {
                    fault "chain $chain meets [$stop getName] again"
                    break
                }
                if {[clock_source [$stop findITerm CLK]] ne $clock} {
                    fault "chain $chain on $clock holds [$stop getName] of another clock"
                }
                dict set stitched [$stop getName] $chain
                if {$previous ne ""} {
                    dict set successor $previous [$stop getName]
                }
                set previous [$stop getName]
                incr length
                set net [[$stop findITerm QN] getNet]
            }
        }
    }
    if {!$ended} continue
    if {$previous ne ""} {
        dict set successor $previous ""
    }
    set expected {}
    if {$chain < [dict get $targets core_chains]} {
        set expected [list "[lindex $settings::chain_tiles [expr {$chain / $settings::tile_chains_per_tile}]] [expr {$chain % $settings::tile_chains_per_tile}]"]
    }
    if {$tiles ne $expected} {
        fault "chain $chain passes through tile chains {$tiles}, not {$expected}"
    } else {
        pass "chain $chain on $clock: $length flops[expr {[llength $tiles] ? " and [join $tiles { chain }]" : ""}]"
    }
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

# every synchronizer stage but the last hands its chain on to the next stage
set units {}
dict for {name next} $successor {
    if {[regexp $settings::synchronizer_pattern [string map {\\ {}} $name] -> unit stage]} {
        dict set units $unit $stage [list $name $next]
    }
}
set synchronizer_faults 0
dict for {unit stages} $units {
    set indexes [lsort -integer [dict keys $stages]]
    foreach stage [lrange $indexes 0 end-1] {
        lassign [dict get $stages $stage] name next
        if {![dict exists $stages [expr {$stage + 1}]]} {
            fault "synchronizer $unit has no stage [expr {$stage + 1}] in a chain"
            incr synchronizer_faults
            continue
        }
        set wanted [lindex [dict get $stages [expr {$stage + 1}]] 0]
        if {$next ne $wanted} {
            fault "synchronizer stage $name is followed in its chain by '$next', not $wanted"
            incr synchronizer_faults
        }
    }
}
if {!$synchronizer_faults} {
    pass "[dict size $units] synchronizers, each stage followed in its chain by the next"
}

if {[llength $faults]} {
    puts "check_cluster_floorplan: [llength $faults] faults"
    exit 1
}
puts "check_cluster_floorplan: pass"
