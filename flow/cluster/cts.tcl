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
set target [dict create]
foreach clock [lsort -unique [dict values $tree]] {
    set times [lmap pin [all_registers -clock_pins -clock $clock] { rise_arrival $pin $clock $corner }]
    dict set target $clock [mean [lsearch -all -inline -not $times ""]]
}

# Each SRAM pair is clocked by a branch of two buffers, one at the mouth of its channel and one beside
# its clock pins at the head, since the pins load 25 fF each, too much to drive along the channel. The
# branch hangs on the tree net whose arrival, with the branch's delay as measured, brings the pins
# nearest the mean arrival at the registers; the nets whose guessed delay comes nearest are tried.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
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
    set head [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] "clock_sram_head_$index"]
    set mouth [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] "clock_sram_mouth_$index"]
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
    $mouth setLocation [expr {int($head_x)}] [expr {int($mouth_y - 2 * $row_height)}]
    foreach buffer [list $head $mouth] {
        $buffer setPlacementStatus PLACED
    }

    # tree nets near the mouth by their arrival, the nearest to the target tried first
    set want [dict get $target $clock]
    set candidates {}
    dict for {net root} $tree {
        if {$root ne $clock} continue
        set driver [net_driver $net]
        lassign [$driver getLocation] x y
        set distance [ord::dbu_to_microns [expr {int(abs($x - $head_x) + abs($y - $mouth_y))}]]
        if {$distance > $sram_feed_reach} continue
        set time [rise_arrival [get_pins [$driver getName]/Y] $clock $corner]
        if {$time ne ""} {
            set guess [expr {$time + $sram_branch_delay + $sram_feed_delay * $distance}]
            lappend candidates [list $net [expr {abs($guess - $want)}]]
        }
    }
    set best ""
    foreach pick [lrange [lsort -real -index 1 $candidates] 0 [expr {$sram_feed_trials - 1}]] {
        set net [lindex $pick 0]
        set input [$mouth findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $net
        estimate_parasitics -placement
        set arrival [rise_arrival $sram_pin $clock $corner]
        if {$best eq "" || abs($arrival - $want) < abs([lindex $best 1] - $want)} {
            set best [list $net $arrival]
        }
        if {abs($arrival - $want) < $sram_clock_tolerance} break
    }
    if {$best eq ""} {
        error "cts: no tree net of $clock within $sram_feed_reach um of the channel of SRAMs $pair"
    }
    lassign $best net arrival
    set input [$mouth findITerm A]
    $input disconnect
    $input connect $net
    puts [format "cts: SRAMs %s from %s, %.1f ps against the registers' %.1f ps" $pair [$net getName] $arrival $want]
    incr index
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
