set platform $::env(PLATFORM_DIR)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
set_thread_count $::env(THREADS)
file mkdir [file dirname $report]

proc input {name} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "flat timing: cannot read [expr {[info exists ::env($name)] ? $::env($name) : $name}]"
    }
    return $::env($name)
}
set cluster_netlist [input FLAT_CLUSTER_NETLIST]
set tile_netlist [input FLAT_TILE_NETLIST]
set cluster_parasitics [input FLAT_CLUSTER_SPEF]
set tile_parasitics [input FLAT_TILE_SPEF]

# a warning of the timer while the levels are read means a netlist, a view or a SPEF that does not fit
proc quietly {script} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $script} message]
    set messages [utl::teeStringEnd]
    if {$failed} {
        error "flat timing: cannot read: $message"
    }
    foreach line [split $messages \n] {
        if {[regexp {\[(WARNING|ERROR) (STA|ORD|ODB)-([0-9]+)\]} $line -> kind tool code] && "$tool-$code" ni {STA-1122 STA-1140 STA-3366}} {
            error "flat timing: cannot read: $line"
        }
    }
}

# both levels flat under the cluster, the SRAMs by their typical view
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}
quietly {
    read_verilog $tile_netlist
    read_verilog $cluster_netlist
    link_design -hier hisq_cluster
}

# each level's parasitics, the tile's once for every copy
# each copy of the tile is a module of its own once linked, named after the instance
set tiles [lmap cell [get_cells -quiet -filter "is_hierarchical == 1" *] {
    expr {[string match hisq_tile* [get_property $cell ref_name]] ? [get_full_name $cell] : [continue]}
}]
if {![llength $tiles]} {
    error "flat timing: cannot read: $cluster_netlist holds no hisq_tile"
}
# The timer counts the nets left without parasitics after each file (STA-3366), so the count is
# taken here instead: each file must annotate drivers, and only dangling outputs may stay bare.
proc unannotated {} {
    with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        error "flat timing: cannot read the annotation report"
    }
    return $count
}
set bare [unannotated]
foreach {path parasitics} [concat [list "" $cluster_parasitics] {*}[lmap tile $tiles { list $tile $tile_parasitics }]] {
    quietly {
        if {$path eq ""} {
            read_spef $parasitics
        } else {
            read_spef -path $path $parasitics
        }
    }
    set left [unannotated]
    if {$left >= $bare} {
        error "flat timing: cannot read: $parasitics annotates no net of [expr {$path eq "" ? "hisq_cluster" : $path}]"
    }
    set bare $left
}

# the sign-off's constraints of the mode, with the tree built
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
quietly {
    read_sdc [file join [file dirname [info script]] .. constraints hisq_cluster.sdc]
}

# figures by corner; any negative one fails
set channel [open $report w]
puts $channel [format "mode %s, %d tiles, %s and %s, %d drivers without parasitics" $mode [llength $tiles] \
    [file tail $cluster_parasitics] [file tail $tile_parasitics] $bare]
set faults {}
foreach corner $corners {
    foreach side {max min} check {setup hold} {
        set wns [worst_slack -$side -scene $corner]
        set tns [total_negative_slack -$side -scene $corner]
        puts $channel [format "%-5s %-3s %-5s wns %8.1f ps  tns %10.1f ps" $mode $corner $check $wns $tns]
        if {$wns < 0} {
            lappend faults "$check at $corner misses by [format %.1f [expr {-$wns}]] ps"
        }
    }
}
close $channel
set base [file rootname $report]
report_checks -path_delay max -scene SS -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > ${base}_setup.rpt
report_checks -path_delay min -scene FF -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > ${base}_hold.rpt
puts [read [set channel [open $report]]][close $channel]
if {[llength $faults]} {
    error "flat timing: FAIL $mode: [join $faults {, }]"
}
puts "flat timing: pass $mode"
