source [file join [file dirname [info script]] load.tcl]
source $settings/floorplan.tcl
source $settings/cts.tcl
source $settings/place.tcl
set reports $build/reports/7_cts
file mkdir $reports

# The tree builder would put the SRAMs on a tree of their own, clocked apart from the registers
# that they talk to, so their clock pins leave the clock until the register tree stands.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [$inst findITerm $sram_clock_pin]
    dict set srams [$inst getName] [$pin getNet]
    $pin disconnect
}
puts "cts: [dict size $srams] SRAM clock pins taken off the clock"

# tree, with the tree builder's own bounds on skew and slew from the hook
set clock_tree_options {}
if {[info exists ::env(STAGE_HOOK)] && $::env(STAGE_HOOK) ne ""} {
    source $::env(STAGE_HOOK)
}
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options

# nets of the ungated tree of each clock, below the root
set tree {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $tree $net]} continue
    lassign [clock_path $net] nets gated
    if {$gated} continue
    foreach member [lrange $nets 0 end-1] {
        dict set tree $member [[lindex $nets end] getName]
    }
}

# mean arrival at the registers of each clock, as the clock report counts them
proc register_mean {clock} {
    global sram_master tile_master corner
    set times {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master in [list $sram_master $tile_master] || [string match ICG* $master]} continue
        lappend times [rise_arrival $pin $clock $corner]
    }
    mean [lsearch -all -inline -not $times ""]
}

# Each SRAM pair is clocked by a branch of two buffers, the mouth, which takes the clock off the tree
# and drives it to the channel, and one beside its clock pins at the head, since the pins load 25 fF
# each, too much to drive along the channel.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign [lindex $sram_branch_buffers 0] mouth_master head_master
set branches {}
set index 0
foreach pair $sram_pairs {
    set pins {}
    set head_x 0
    foreach bank $pair {
        set inst [lindex [lmap name [dict keys $srams] { expr {[regexp "^u_sram_${bank}\[.\]" $name] ? $name : [continue]} }] 0]
        set clock [[lindex [lindex [clock_path [dict get $srams $inst]] 0] end] getName]
        set pin [[$block findInst $inst] findITerm $sram_clock_pin]
        lappend pins $pin
        set head_x [expr {$head_x + [lindex [$pin getAvgXY] 1] / 2.0}]
        set head_y [lindex [$pin getAvgXY] 2]
        set mouth_y [[[$block findInst $inst] getBBox] yMin]
    }
    set sram_pin [get_pins [[[lindex $pins 0] getInst] getName]/$sram_clock_pin]
    set head [odb::dbInst_create $block [[ord::get_db] findMaster $head_master] "clock_sram_head_$index"]
    set mouth [odb::dbInst_create $block [[ord::get_db] findMaster $mouth_master] "clock_sram_mouth_$index"]
    set branch [odb::dbNet_create $block "clock_sram_$index"]
    set trunk [odb::dbNet_create $block "clock_sram_trunk_$index"]
    foreach net [list $branch $trunk] {
        $net setSigType CLOCK
    }
    [$mouth findITerm Y] connect $trunk
    [$head findITerm A] connect $trunk
    [$head findITerm Y] connect $branch
    foreach pin $pins {
        $pin connect $branch
    }
    $head setLocation [expr {int($head_x)}] [expr {int($head_y - 3 * $row_height)}]
    foreach buffer [list $head $mouth] {
        $buffer setPlacementStatus PLACED
    }
    dict set branches $pair [list $mouth $head $sram_pin $clock $head_x $mouth_y]
    incr index
}

proc feed_mouth {mouth net} {
    set input [$mouth findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    $mouth setLocation {*}[[net_driver $net] getLocation]
}

proc size_branch {mouth head masters} {
    lassign $masters mouth_master head_master
    $mouth swapMaster [[ord::get_db] findMaster $mouth_master]
    $head swapMaster [[ord::get_db] findMaster $head_master]
    estimate_parasitics -placement
}

# The tree's levels lie about 50 ps apart, so the tree net alone cannot bring a pair onto its aim: the
# net sets the step and the branch's buffers the rest. The mouth stands beside the driver of its net,
# so that the tree sees one buffer's input and no long wire, and drives the wire to the channel and
# along it. The branch's delay, from the mouth's input to the pins, is measured with its fastest and
# its slowest buffers on the nearest net. The nets whose arrival, with the wire to the channel, leaves
# a delay within that range are tried first, those that leave the least first, each with the buffers
# from the fastest on.
proc hang_branch {pair aim} {
    global tree corner branches sram_branch_buffers sram_feed_reach sram_feed_delay sram_feed_trials sram_clock_tolerance
    lassign [dict get $branches $pair] mouth head sram_pin clock head_x mouth_y
    set reach {}
    dict for {net root} $tree {
        if {$root ne $clock} continue
        set driver [net_driver $net]
        lassign [$driver getLocation] x y
        set distance [ord::dbu_to_microns [expr {int(abs($x - $head_x) + abs($y - $mouth_y))}]]
        if {$distance > $sram_feed_reach} continue
        set time [rise_arrival [get_pins [$driver getName]/Y] $clock $corner]
        if {$time ne ""} {
            lappend reach [list $net $distance $time]
        }
    }
    if {![llength $reach]} {
        error "cts: no tree net of $clock within $sram_feed_reach um of the channel of SRAMs $pair"
    }
    lassign [lindex [lsort -real -index 1 $reach] 0] nearest nearest_distance
    feed_mouth $mouth $nearest
    set delays {}
    foreach masters [list [lindex $sram_branch_buffers 0] [lindex $sram_branch_buffers end]] {
        size_branch $mouth $head $masters
        lappend delays [expr {[rise_arrival $sram_pin $clock $corner] - [rise_arrival [get_pins [$mouth getName]/A] $clock $corner]}]
    }
    lassign $delays fastest slowest
    set candidates [lmap feed $reach {
        lassign $feed net distance time
        set added [expr {$aim - $time - $sram_feed_delay * ($distance - $nearest_distance) - $fastest}]
        list $net [expr {max(-$added, $added - ($slowest - $fastest), 0.0)}] $added
    }]
    set best ""
    foreach pick [lrange [lsort -real -index 1 [lsort -real -index 2 $candidates]] 0 [expr {$sram_feed_trials - 1}]] {
        set net [lindex $pick 0]
        feed_mouth $mouth $net
        foreach masters $sram_branch_buffers {
            size_branch $mouth $head $masters
            set arrival [rise_arrival $sram_pin $clock $corner]
            if {$best eq "" || abs($arrival - $aim) < abs([lindex $best 2] - $aim)} {
                set best [list $net $masters $arrival]
            }
            if {$arrival > $aim - $sram_clock_tolerance} break
        }
        if {abs([lindex $best 2] - $aim) < $sram_clock_tolerance} break
    }
    lassign $best net masters arrival
    feed_mouth $mouth $net
    size_branch $mouth $head $masters
    puts [format "cts: SRAMs %s from %s by %s, %.1f ps against an aim of %.1f ps" \
        $pair [$net getName] [join $masters " and "] $arrival $aim]
}

dict for {pair branch} $branches {
    hang_branch $pair [expr {[register_mean [lindex $branch 3]] + $sram_clock_offset}]
}

# A pair hung later loads the nets of those before it and moves the registers behind them, so every
# pair is measured again against the new mean and hung again where it has left the tolerance.
dict for {pair branch} $branches {
    lassign $branch mouth head sram_pin clock
    set want [register_mean $clock]
    set arrival [rise_arrival $sram_pin $clock $corner]
    if {abs($arrival - $want - $sram_clock_offset) >= $sram_clock_tolerance} {
        hang_branch $pair [expr {$want + $sram_clock_offset}]
        set arrival [rise_arrival $sram_pin $clock $corner]
    }
    puts [format "cts: SRAMs %s at %+.1f ps against the registers' mean" $pair [expr {$arrival - $want}]]
}

# Ports whose loads the port buffering left alone, such as the reset pins into their synchronizers,
# get a buffer of their own, so that every port that switches meets a cell of known drive. The
# buffer is kept from the repairs, which would take it out again where it costs setup slack.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [[$iterm getInst] getMaster] : [continue]} }]
    if {![llength $loads] || ([llength $loads] == 1 && [string match BUF* [[lindex $loads 0] getName]])} continue
    set name [regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer_$name -net_name port_net_$name
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set_dont_touch [get_cells [[$iterm getInst] getName]]
        }
    }
    puts "cts: [$bterm getName] buffered"
}

global_connect
detailed_placement

# timing with the tree, port budgets from its mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
file mkdir $reports/tree
report_clock_arrivals $reports/tree/clock.rpt
report_stage $reports/tree

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

global_connect
check_supplies
estimate_parasitics -placement
check_constraints
report_clock_arrivals $reports/clock.rpt
report_stage $reports

save_stage 7_cts
