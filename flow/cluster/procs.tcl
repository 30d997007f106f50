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

# the nets from a clock sink's net up to its port, and whether a clock gate stands on the way
proc clock_path {net} {
    set nets {}
    set gated 0
    while {$net ne "NULL"} {
        lappend nets $net
        if {[llength [$net getBTerms]]} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set input "NULL"
        foreach name {A CLK} {
            if {[$driver findITerm $name] ne "NULL"} {
                set input [$driver findITerm $name]
                break
            }
        }
        if {$input eq "NULL"} break
        if {[[$driver getMaster] findMTerm GCLK] ne "NULL"} {
            set gated 1
        }
        set net [$input getNet]
    }
    list $nets $gated
}

# the driving instance of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# arrival of a clock's rising edge at a pin in one corner, midway between early and late, in ps
proc rise_arrival {pin clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}


proc mean {values} {
    expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}
}

# clock arrivals at the registers, the tiles' clock pins and the SRAMs' clock pins, by corner
proc report_clock_arrivals {file} {
    global sram_master tile_master corners
    set block [ord::get_db_block]
    set channel [open $file w]
    foreach clock {clk cfg_clk} {
        foreach scene $corners {
            set registers {}
            foreach pin [all_registers -clock_pins -clock $clock] {
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                if {$master in [list $sram_master $tile_master] || [string match ICG* $master]} continue
                set time [rise_arrival $pin $clock $scene]
                if {$time ne ""} {
                    lappend registers $time
                }
            }
            if {![llength $registers]} continue
            set centre [mean $registers]
            puts $channel [format "%-8s %-3s registers %6d  mean %7.1f  min %7.1f  max %7.1f ps" $clock $scene \
                [llength $registers] $centre [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
            if {$clock ne "clk"} continue
            foreach inst [$block getInsts] {
                set master [[$inst getMaster] getName]
                if {$master ni [list $sram_master $tile_master]} continue
                set time [rise_arrival [get_pins [$inst getName]/clk] $clock $scene]
                if {$time eq ""} {
                    puts $channel [format "%-8s %-3s %-24s unclocked" $clock $scene [$inst getName]]
                    continue
                }
                set inside 0.0
                if {$master eq $tile_master} {
                    set inside [tile_insertion $scene]
                }
                puts $channel [format "%-8s %-3s %-24s pin %7.1f  inside %6.1f  against the registers' mean %+6.1f ps" \
                    $clock $scene [$inst getName] $time $inside [expr {$time + $inside - $centre}]]
            }
        }
    }
    close $channel
    puts [exec cat $file]
}

# the tile's own clock insertion at a corner, as its timing view gives it at the sharpest edge, in ps
proc tile_insertion {scene} {
    global macro_liberty tile_master
    foreach liberty [dict get $macro_liberty $scene] {
        if {![string match *${tile_master}_* [file tail $liberty]]} continue
        set channel [open $liberty]
        set text [read $channel]
        close $channel
        set liberty_time_scale [expr {[regexp {time_unit : "1ns"} $text] ? 1000.0 : 1.0}]
        set at [string first "max_clock_tree_path" $text]
        if {$at >= 0 && [regexp -start $at {values\("\s*([-0-9.eE+]+)} $text -> value]} {
            return [expr {$value * $liberty_time_scale}]
        }
    }
    return 0.0
}

# timing, repairs' limits and cells of a stage, and a summary line for the runs table
proc report_stage {reports} {
    global corners
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/setup_ends.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1 > $reports/setup_paths.rpt
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $reports/hold_ends.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1 > $reports/hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
    report_cell_mix $reports/cells.rpt
    set channel [open $reports/summary.rpt w]
    foreach scene $corners {
        puts $channel [format "%s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    close $channel
    puts [exec cat $reports/summary.rpt]
}

# clock nets driven by a buffer whose register or gate pins see more slew than the limit (ps), each
# with those pins; the SRAM and tile pins are left to their own branches, which set their arrival
proc slow_clock_leaves {limit} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set slow {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal] || [$master isBlock] || [regexp {^(BUF|INV)} [$master getName]]} continue
            set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
            if {$slew > $limit} {
                lappend slow $iterm
            }
        }
        if {[llength $slow]} {
            dict set leaves [$net getName] $slow
        }
    }
    return $leaves
}

# worst slew at the clock pins of registers and gates, in ps
proc worst_clock_pin_slew {} {
    set worst 0.0
    foreach pins [dict values [slow_clock_leaves 0.0]] {
        foreach iterm $pins {
            set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

# A leaf's slow pins move to a copy of its driver, fed from the driver's own input net and placed
# at their middle: they keep the tree's depth, so their arrival comes earlier rather than later,
# and the long wire that slowed their edges is gone.
proc split_clock_leaves {leaves} {
    set block [ord::get_db_block]
    set index 0
    foreach {name pins} $leaves {
        # a net may not share its buffer's name, which the written netlist would declare twice
        while {[$block findInst "clock_leaf_split_$index"] ne "NULL" || [$block findNet "clock_leaf_split_net_$index"] ne "NULL"} {
            incr index
        }
        set driver [net_driver [$block findNet $name]]
        set copy [odb::dbInst_create $block [$driver getMaster] "clock_leaf_split_$index"]
        set branch [odb::dbNet_create $block "clock_leaf_split_net_$index"]
        $branch setSigType CLOCK
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        [$copy findITerm Y] connect $branch
        set x 0.0
        set y 0.0
        foreach iterm $pins {
            lassign [$iterm getAvgXY] found pin_x pin_y
            set x [expr {$x + $pin_x / double([llength $pins])}]
            set y [expr {$y + $pin_y / double([llength $pins])}]
            $iterm disconnect
            $iterm connect $branch
        }
        $copy setLocation [expr {int($x)}] [expr {int($y)}]
        $copy setPlacementStatus PLACED
        puts "eco: [llength $pins] pins of $name to [$copy getName] at [format {%.1f %.1f} [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]] um"
    }
}
