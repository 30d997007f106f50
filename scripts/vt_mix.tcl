set slvt_most 28.0
set rvt_least 30.0
set platform $::env(PLATFORM_DIR)
set design_file $::env(VT_DESIGN)
set report_file $::env(VT_REPORT)
if {![file readable $design_file]} {
    error "cannot read $design_file"
}
proc env_list {name} {
    expr {[info exists ::env($name)] ? $::env($name) : {}}
}
set judged [expr {[env_list VT_REPORT_ONLY] ni {1 yes}}]

set faults {}
proc fault {text} {
    lappend ::faults $text
}

# views at TT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef [env_list VT_MACRO_LEFS] {
    read_lef $lef
}
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz
    }
}
foreach liberty [env_list VT_MACRO_LIBERTY] {
    read_liberty $liberty
}
if {[file extension $design_file] eq ".odb"} {
    read_db $design_file
} else {
    read_def $design_file
}
set block [ord::get_db_block]

# leakage of a block from its own report, where its Liberty has none
set block_leakage {}
foreach {master report} [env_list VT_MACRO_REPORTS] {
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {![regexp -line {^leakage at TT +([0-9.eE+-]+) mW} $text -> figure]} {
        error "no leakage figure in $report"
    }
    dict set block_leakage $master [expr {$figure * 1e-3}]
}

# cells by flavor, each with its leakage at TT
set scene [sta::cmd_scene]
foreach group {RVT LVT SLVT macros physical} {
    dict set count $group 0
    dict set leakage $group 0.0
}
set missing {}
set unplaced 0
set reported 0.0
set instances [get_cells *]
if {[llength $instances] != [llength [$block getInsts]]} {
    fault "timing sees [llength $instances] of [llength [$block getInsts]] instances"
}
foreach cell $instances {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set group macros
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]
              || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        set group physical
    } elseif {[regexp {_(R|L|SL)$} $name -> suffix]} {
        set group [dict get {R RVT L LVT SL SLVT} $suffix]
        if {![$inst isPlaced]} {
            incr unplaced
        }
    } else {
        fault "no threshold flavor in the name of $name"
        continue
    }
    dict incr count $group
    if {[dict exists $block_leakage $name]} {
        dict set leakage $group [expr {[dict get $leakage $group] + [dict get $block_leakage $name]}]
        set reported [expr {$reported + [dict get $block_leakage $name]}]
    } elseif {[sta::find_liberty_cell $name] eq "NULL"} {
        if {$group ne "physical" && ![dict exists $missing $name]} {
            dict set missing $name 1
            fault "no TT Liberty for $name"
        }
    } else {
        dict set leakage $group [expr {[dict get $leakage $group] + [lindex [sta::instance_power $cell $scene] 2]}]
    }
}
if {$unplaced} {
    fault "$unplaced standard cells are not placed"
}

# the groups must add up to the design's own figure
set total [tcl::mathop::+ {*}[dict values $leakage]]
set design_leakage [lindex [sta::design_power $scene] 2]
if {abs($total - $reported - $design_leakage) > 1e-4 * $design_leakage + 1e-15} {
    fault [format "leakage by group %.6g W does not add up to the design's %.6g W" [expr {$total - $reported}] $design_leakage]
}

set cells [expr {[dict get $count RVT] + [dict get $count LVT] + [dict get $count SLVT]}]
if {$cells == 0} {
    fault "no standard cells in $design_file"
    set cells 1
}
proc share {group} {
    expr {100.0 * [dict get $::count $group] / $::cells}
}
set lines {}
lappend lines "vt_mix [$block getName] $design_file"
lappend lines [format "%-8s %7s %7s  %-13s %12s" flavor cells share limit "leakage mW"]
foreach group {RVT LVT SLVT} limit [list [format "at least %.0f%%" $rvt_least] "" [format "at most %.0f%%" $slvt_most]] {
    lappend lines [format "%-8s %7d %6.1f%%  %-13s %12.5f" $group [dict get $count $group] [share $group] $limit \
        [expr {1e3 * [dict get $leakage $group]}]]
}
lappend lines [format "%-8s %7d %6.1f%%  %-13s %12.5f" cells $cells 100.0 "" \
    [expr {1e3 * ([dict get $leakage RVT] + [dict get $leakage LVT] + [dict get $leakage SLVT])}]]
lappend lines [format "%-8s %7d %7s  %-13s %12.5f" macros [dict get $count macros] "" "" [expr {1e3 * [dict get $leakage macros]}]]
lappend lines [format "%-8s %7d %7s  %-13s %12.5f" physical [dict get $count physical] "" "left out" [expr {1e3 * [dict get $leakage physical]}]]
lappend lines [format "leakage at TT %.5f mW" [expr {1e3 * $total}]]

# the limits
if {$judged} {
    if {100 * [dict get $count SLVT] > $slvt_most * $cells} {
        fault [format "SLVT %.1f%% of cells, over %.0f%%" [share SLVT] $slvt_most]
    }
    if {100 * [dict get $count RVT] < $rvt_least * $cells} {
        fault [format "RVT %.1f%% of cells, under %.0f%%" [share RVT] $rvt_least]
    }
} else {
    lappend lines "limits not judged on this database"
}
foreach text $faults {
    lappend lines "FAIL $text"
}
if {[llength $faults]} {
    lappend lines "vt_mix: [llength $faults] faults"
} else {
    lappend lines [expr {$judged ? "vt_mix: pass" : "vt_mix: reported"}]
}

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $faults] ? 1 : 0}]
