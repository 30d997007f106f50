source [file join [file dirname [info script]] .. load.tcl]
source [file join [file dirname [info script]] .. procs.tcl]
source $settings/scan.tcl

# the clock port that reaches a flop, through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# flops by clock, each synchronizer as one unit in stage order at its first stage's place
set units {}
set synchronizers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock ni [list $core_clock $config_clock]} {
        error "scan: [$inst getName] is clocked from '$clock'"
    }
    if {[regexp $synchronizer_pattern [string map {\\ {}} [$inst getName]] -> unit stage]} {
        dict set synchronizers $clock $unit $stage $inst
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend units $clock [list [list $inst] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts "scan: [llength [concat {*}[lmap {clock found} $synchronizers { dict keys $found }]]] synchronizers kept whole, stages in order"
dict for {clock found} $synchronizers {
    dict for {unit stages} $found {
        set flops [lmap stage [lsort -integer [dict keys $stages]] { dict get $stages $stage }]
        lassign [[lindex $flops 0] getLocation] x y
        dict lappend units $clock [list $flops [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
}

# units in horizontal bands, west to east and back in turn, from the band farthest from the end point
proc walk {units end_y} {
    global scan_band_height
    set steps {}
    foreach unit $units {
        lassign $unit flops x y
        set band [expr {int(floor($y / $scan_band_height))}]
        set distance [expr {abs($band - int(floor($end_y / $scan_band_height)))}]
        lappend steps [list $flops $distance [expr {$distance % 2 ? -$x : $x}]]
    }
    set order [lsort -integer -decreasing -index 1 [lsort -real -index 2 $steps]]
    return [concat {*}[lmap step $order { lindex $step 0 }]]
}

# Chain i ends in chain i mod 2 of tile i / 2. The core flops are split among the tile columns in
# proportion to the chains that end there, west to east, and within a column from the south, so
# that each chain's share lies on its way to its tile.
set tiles {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set tile [$block findInst [lindex $chain_tiles [expr {$chain / $tile_chains_per_tile}]]]
    set pin [$tile findITerm "scan_in\[[expr {$chain % $tile_chains_per_tile}]\]"]
    lassign [$pin getAvgXY] found x y
    dict set tiles $chain [list $tile [ord::dbu_to_microns [[$tile getBBox] xMin]] [ord::dbu_to_microns $y]]
}
set columns [lsort -real -unique [lmap {chain place} $tiles { lindex $place 1 }]]
set core_units [lsort -real -index 1 [dict get $units $core_clock]]
set shares {}
set taken 0
foreach column $columns {
    set chains [lmap {chain place} $tiles { expr {[lindex $place 1] == $column ? [list $chain [lindex $place 2]] : [continue]} }]
    set chains [lmap pair [lsort -real -index 1 [lsort -integer -index 0 $chains]] { lindex $pair 0 }]
    set count [expr {round(double([llength $chains]) * [llength $core_units] / $core_chains)}]
    if {$column == [lindex $columns end]} {
        set count [expr {[llength $core_units] - $taken}]
    }
    set part [lsort -real -index 2 [lrange $core_units $taken [expr {$taken + $count - 1}]]]
    incr taken $count
    set each [expr {double([llength $part]) / [llength $chains]}]
    set index 0
    foreach chain $chains {
        set share [lrange $part [expr {round($index * $each)}] [expr {round(($index + 1) * $each) - 1}]]
        dict set shares $chain [walk $share [lindex [dict get $tiles $chain] 2]]
        incr index
    }
}
dict set shares $config_chain [walk [dict get $units $config_clock] 0]

# whether a flop's output reaches a block's pins through buffers and inverters
proc feeds {inst block_inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set reader [$iterm getInst]
            if {$reader eq $block_inst} {
                return 1
            }
            if {[regexp {^(BUF|INV|HB)} [[$reader getMaster] getName]]} {
                foreach output [$reader getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return 0
}

# A tile's timing model cannot tell that two of its pins switch together, so the flop that enters a
# tile's chain is one that drives none of that tile's functional pins, and no synchronizer stage.
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set flops [dict get $shares $chain]
    set tile [lindex [dict get $tiles $chain] 0]
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        set flop [lindex $flops $index]
        if {![regexp $synchronizer_pattern [string map {\\ {}} [$flop getName]]] && ![feeds $flop $tile]} break
    }
    if {$index < 0} {
        error "scan: every flop of chain $chain drives [$tile getName]"
    }
    dict set shares $chain [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# a net that nothing reads goes, with the tie cell or buffer that drove it and what only that read;
# the outputs of flops and tiles stay
proc remove_unread {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && ([[$driver getMaster] isBlock] || [[$driver getMaster] isSequential])} return
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    odb::dbInst_destroy $driver
    foreach input $inputs {
        remove_unread $input
    }
}

# a pin takes a new net; the old one goes if nothing reads it any more
proc reconnect {pin net} {
    set old [$pin getNet]
    if {$old eq $net} return
    $pin disconnect
    if {$old ne "NULL"} {
        remove_unread $old
    }
    $pin connect $net
}

# stitch: scan_in, the share, the tile's chain, scan_out; SDFH has QN only, so each flop inverts
for {set chain 0} {$chain <= $config_chain} {incr chain} {
    set source [port_net "scan_in\[$chain\]"]
    foreach inst [dict get $shares $chain] {
        reconnect [$inst findITerm SI] $source
        set source [[$inst findITerm QN] getNet]
    }
    set through ""
    if {$chain < $core_chains} {
        set tile [lindex [dict get $tiles $chain] 0]
        set index [expr {$chain % $tile_chains_per_tile}]
        reconnect [$tile findITerm "scan_in\[$index\]"] $source
        set output [$tile findITerm "scan_out\[$index\]"]
        set source [$output getNet]
        if {$source eq "NULL" || [llength [$source getBTerms]]} {
            set source [odb::dbNet_create $block "scan_tile_[regsub -all {[^A-Za-z0-9]} [$tile getName] _]_$index"]
            reconnect $output $source
        }
        set through " and [$tile getName] chain $index"
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    if {$tied ne $source} {
        $port disconnect
        if {$tied ne "NULL"} {
            remove_unread $tied
        }
        $port connect $source
    }
    puts "scan: chain $chain from scan_in\[$chain\] through [llength [dict get $shares $chain]] flops$through to scan_out\[$chain\]"
}

global_connect

# The first timing prints the tiles' model warnings, which the check below would take for faults.
estimate_parasitics -placement
check_constraints
save_stage 5_scan_stitch
