# the fast corner beside the slow one of load.tcl, so that repairs see hold at FF while they keep setup at SS
set slow_libraries [lmap library [get_libs *] { get_name $library }]
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_211120.lib.gz
    }
}
set fast_libraries [lmap library [get_libs *] { expr {[get_name $library] in $slow_libraries ? [continue] : [get_name $library]} }]
define_scene slow -liberty $slow_libraries
define_scene fast -liberty $fast_libraries

# parasitics of the routed wires, kept beside the checkpoint
proc extract_routes {name} {
    global build platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/$name.spef
    read_spef $build/$name.spef
}

# slack in each scene, the tree's latency and skew, and the cell mix of a stage
proc report_stage {name} {
    global build
    set reports $build/reports/$name
    file mkdir $reports
    set channel [open $reports/summary.rpt w]
    puts $channel "stage $name"
    foreach scene {slow fast} {
        foreach side {max min} check {setup hold} {
            puts $channel [format "%-5s %-5s wns %7.1f ps  tns %9.1f ps" $scene $check \
                [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene]]
        }
    }
    puts $channel [format "failing ends: setup %d, hold %d" [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
    foreach scene {slow fast} {
        puts $channel [format "%-5s clock mean arrival %.1f ps" $scene [mean_clock_arrival clk $scene]]
    }
    close $channel
    report_clock_latency -scenes slow >> $reports/summary.rpt
    report_clock_latency -scenes fast >> $reports/summary.rpt
    report_checks -path_delay max -scene slow -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/setup_paths.rpt
    report_checks -path_delay min -scene fast -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
    report_cell_mix $reports/cells.rpt
    set channel [open $reports/summary.rpt]
    puts [read $channel]
    close $channel
}
