source [file join [file dirname [info script]] .. flow cluster load.tcl]
source [file join [file dirname [info script]] procs.tcl]
source $settings/floorplan.tcl
source $settings/route.tcl
source $settings/scan.tcl
set reports $eco_build/reports/edit
file mkdir $reports

routing_layers $signal_layers $clock_layers $layer_adjustments
set before [net_ends]
remove_fillers
global_route -start_incremental

# the difference between the patched netlist and the release, on the changed pins' cones
source $eco_build/patch.tcl

proc find_or_create_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# new cells, wired among themselves, new registers as their scan twins; pins on nets of the release
# wait for a place
set new_cells {}
set waiting {}
foreach record $eco_new_cells {
    lassign $record name master_name pins
    if {[dict exists $scan_twins $master_name]} {
        set master_name [dict get $scan_twins $master_name]
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco: the release already has an instance $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_cells $inst
    foreach {pin reference} $pins {
        lassign $reference kind nets
        if {$kind eq "new"} {
            [$inst findITerm $pin] connect [find_or_create_net $nets]
        } else {
            lappend waiting [list [$inst findITerm $pin] $nets]
        }
    }
}

# changed pins of the release's cells leave their nets
set old_net_of [dict create]
foreach change $eco_changed_pins {
    lassign $change name pin reference
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "eco: no pin $name/$pin in the release"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        dict set old_net_of $iterm [$iterm getNet]
    }
    $iterm disconnect
    lassign $reference kind nets
    if {$kind eq "new"} {
        $iterm connect [find_or_create_net $nets]
    } else {
        lappend waiting [list $iterm $nets]
    }
}
puts "eco: [llength $new_cells] new cells, [llength $eco_changed_pins] pins of the release moved to other nets"

# new nets that reach clock pins carry a clock
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getSigType] eq "CLOCK"} {
                $net setSigType CLOCK
            }
        }
    }
}

# Registers that move to a new clock gate keep most of their insertion delay: the new gate drives them
# through copies of their old branch's buffers, and takes its clock from the net that feeds the buffer
# that clocks the old gate, through a buffer of the least drive. The release's leaf keeps its load,
# since its far pins have under 2 ps of slew to spare, and the net above it takes a load of 0.5 fF:
# a copy of the leaf's own buffer there (2.2 fF and its wire) made the old branch 3.6 ps later.
proc clock_branch {net} {
    set buffers {}
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set master [$driver getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} {
            return [list $driver $buffers]
        }
        if {![regexp {^BUF} [$master getName]]} break
        set buffers [linsert $buffers 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
    return {}
}
foreach gate $new_cells {
    if {[$gate findITerm GCLK] eq "NULL"} continue
    set gated [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated getITerms] { expr {[dict exists $old_net_of $iterm] ? $iterm : [continue]} }]
    if {![llength $sinks]} continue
    set branch [clock_branch [dict get $old_net_of [lindex $sinks 0]]]
    if {![llength $branch]} continue
    lassign $branch old_gate buffers
    set old_gated [[[$old_gate findITerm GCLK] getNet] getName]
    set clock [[$old_gate findITerm CLK] getNet]
    set tap [net_driver $clock]
    set waiting [lsearch -all -inline -not -index 0 -exact $waiting [$gate findITerm CLK]]
    if {$tap ne "" && [regexp {^BUF} [[$tap getMaster] getName]]} {
        set least [[ord::get_db] findMaster [regsub {^BUFx[0-9]+f?_} [[$tap getMaster] getName] BUFx2_]]
        set copy [odb::dbInst_create $block $least clkbuf_tap_[$gated getName]]
        lappend new_cells $copy
        lappend waiting [list [$copy findITerm A] [list [[[$tap findITerm A] getNet] getName]]]
        set clock [odb::dbNet_create $block clknet_tap_[$gated getName]]
        $clock setSigType CLOCK
        [$copy findITerm Y] connect $clock
    }
    [$gate findITerm CLK] connect $clock
    set net $gated
    foreach buffer $buffers {
        set name [string map [list $old_gated [$gated getName]] [$buffer getName]]
        set output [string map [list $old_gated [$gated getName]] [[[$buffer findITerm Y] getNet] getName]]
        if {$name eq [$buffer getName]} {
            set name [$gated getName]_buffer_[llength $new_cells]
            set output ${name}_net
        }
        set copy [odb::dbInst_create $block [$buffer getMaster] $name]
        lappend new_cells $copy
        [$copy findITerm A] connect $net
        set net [odb::dbNet_create $block $output]
        $net setSigType CLOCK
        [$copy findITerm Y] connect $net
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    puts "eco: [$gate getName] clocked beside [$old_gate getName] by [$clock getName], [llength $sinks] registers behind copies of [join [lmap buffer $buffers { $buffer getName }] {, }]"
}

# Places: a new cell settles at the mean of the pins that it connects to. A net of the release that
# has copies (the buffered branches of a reset, a clock or the scan enable) is joined at its pin
# nearest to the cell, which is where the cell is wired to it in the end. Such a pin weighs four times
# a pin on a new net, so that new cells sit by the release's nets that they tap and the distance
# falls on the new nets: a long tap on a release net slowed a sequencer path by 46 ps and the clock
# edges of a tree leaf past their limit. A tap on a clock net weighs ten times more again, so that the
# new cell stands by the tree's pin and adds almost no wire to it.
set tap_weight 4
set clock_tap_weight 40
set placed [dict create]
foreach inst $new_cells {
    dict set placed [$inst getName] ""
}
proc point_of {inst} {
    global placed
    if {[dict exists $placed [$inst getName]]} {
        return [dict get $placed [$inst getName]]
    }
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc net_points {net {skip ""}} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $skip} continue
        set point [point_of [$iterm getInst]]
        if {$point ne ""} {
            lappend points [list {*}$point [$net getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$net getName]]
    }
    return $points
}
proc nearest {points x y} {
    set best ""
    set distance ""
    foreach point $points {
        lassign $point px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance eq "" || $d < $distance} {
            set distance $d
            set best $point
        }
    }
    return $best
}
set candidate_points [dict create]
set tap_weights [dict create]
foreach item $waiting {
    lassign $item iterm nets
    set points {}
    set weight [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? $clock_tap_weight : $tap_weight}]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: no net $name in the release"
        }
        lappend points {*}[net_points $net]
        if {[$net getSigType] eq "CLOCK"} {
            set weight $clock_tap_weight
        }
    }
    dict set candidate_points $iterm $points
    dict set tap_weights $iterm $weight
}
set first_driver [dict create]
foreach item $waiting {
    lassign $item iterm nets
    set driver [net_driver [$block findNet [lindex $nets 0]]]
    dict set first_driver $iterm [expr {$driver eq "" ? [lindex [dict get $candidate_points $iterm] 0] : [point_of $driver]}]
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $new_cells {
        set name [$inst getName]
        set points {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend points {*}[net_points $net $inst]
            } elseif {[dict exists $candidate_points $iterm]} {
                set here [dict get $placed $name]
                if {$here eq ""} {
                    set tap [dict get $first_driver $iterm]
                } else {
                    set tap [nearest [dict get $candidate_points $iterm] {*}$here]
                }
                lappend points {*}[lrepeat [dict get $tap_weights $iterm] $tap]
            }
        }
        if {[llength $points]} {
            set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
            dict set placed $name [list $x $y]
        }
    }
}

# pins on the release's nets join the nearest copy
foreach item $waiting {
    lassign $item iterm nets
    lassign [point_of [$iterm getInst]] x y
    set net [$block findNet [lindex [nearest [dict get $candidate_points $iterm] $x $y] 2]]
    $iterm connect $net
}

foreach inst $new_cells {
    set point [dict get $placed [$inst getName]]
    if {$point eq ""} {
        error "eco: [$inst getName] has no placed neighbour"
    }
    lassign $point x y
    $inst setOrient R0
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# A new register joins the scan chain of its clock just before the nearest register of that chain
# that is no synchronizer stage, and takes that register's scan enable.
proc clock_port {iterm} {
    set net [lindex [lindex [clock_path [$iterm getNet]] 0] end]
    lindex [lmap bterm [$net getBTerms] { $bterm getName }] 0
}
foreach inst $new_cells {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    set port [clock_port [$inst findITerm CLK]]
    lassign [point_of $inst] x y
    set registers {}
    foreach other [$block getInsts] {
        if {[[$other getMaster] findMTerm SI] eq "NULL" || [dict exists $placed [$other getName]]} continue
        if {[regexp $synchronizer_pattern [string map {\\ {}} [$other getName]]]} continue
        lassign [point_of $other] other_x other_y
        lappend registers [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
    }
    set next ""
    foreach item [lsort -integer -index 0 $registers] {
        if {[clock_port [[lindex $item 1] findITerm CLK]] eq $port} {
            set next [lindex $item 1]
            break
        }
    }
    if {$next eq ""} {
        error "eco: no scan register on $port for [$inst getName]"
    }
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block [$inst getName]_scan]
    }
    set scan_in [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_in
    [$next findITerm SI] connect [$output getNet]
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    puts "eco: [$inst getName] stitched before [$next getName] in the $port chain"
}

# dead gates of the old cones: a cell whose outputs drive nothing goes, and so on back along its inputs
set removed 0
set swept 1
while {$swept} {
    set swept 0
    foreach name $eco_old_cone {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        set loaded 0
        foreach iterm $outputs {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
                set loaded 1
            }
        }
        if {$loaded} continue
        set dead_nets [lmap iterm $outputs { expr {[$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
        odb::dbInst_destroy $inst
        foreach net $dead_nets {
            odb::dbNet_destroy $net
        }
        incr removed
        set swept 1
    }
}
puts "eco: $removed cells of the old cones removed ($eco_expected_removed left without loads by the netlists alone)"

global_connect

# only the new cells move into legal sites; every other cell keeps its place
set targets [dict create]
foreach inst $new_cells {
    dict set targets [$inst getName] [$inst getLocation]
}
place_only [dict keys $targets]
set moves {}
foreach inst $new_cells {
    lassign [dict get $targets [$inst getName]] x y
    lassign [$inst getLocation] legal_x legal_y
    lappend moves [ord::dbu_to_microns [expr {abs($legal_x - $x) + abs($legal_y - $y)}]]
}
puts "eco: new cells legalized within [format %.2f [tcl::mathfunc::max {*}$moves]] um of their places"
filler_placement $filler_cells
check_placement
global_connect
check_supplies

set changed [unwire_changed $before]
set channel [open $reports/nets.txt w]
puts $channel [join [lsort $changed] \n]
close $channel
puts "eco: [llength $changed] nets to route again"
global_route -end_incremental

save_eco_stage edit
