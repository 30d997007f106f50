source [file join [file dirname [info script]] load.tcl]
set reports $build/reports/$::env(STAGE_INPUT)/$::env(SDC_MODE)
file mkdir $reports

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_cell_mix $reports/cells.rpt
if {[info exists ::env(STAGE_HOOK)]} {
    source $::env(STAGE_HOOK)
}

# pins and buffers behind a port, through its buffer tree
proc fanout_tree {net} {
    set pins 0
    set buffers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential] && [llength [$inst getITerms]] <= 4 && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            incr buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [fanout_tree [$output getNet]] more_pins more_buffers
                    incr pins $more_pins
                    incr buffers $more_buffers
                }
            }
        } else {
            incr pins
        }
    }
    list $pins $buffers
}

set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set channel [open $reports/summary.rpt w]
puts $channel [format "mode %s" $::env(SDC_MODE)]
puts $channel [format "setup wns %.1f ps" [worst_slack -max]]
puts $channel [format "setup tns %.1f ps" [total_negative_slack -max]]
puts $channel [format "hold wns %.1f ps" [worst_slack -min]]
puts $channel [format "die %.3f x %.3f um" [ord::dbu_to_microns [[$block getDieArea] dx]] [ord::dbu_to_microns [[$block getDieArea] dy]]]
puts $channel [format "core %.3f x %.3f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $channel [format "utilization %.1f%% (cells and taps %.1f um2)" [expr {100.0 * $area / ([ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]])}] $area]
puts $channel [format "scan_en tree %d pins behind %d buffers" {*}[fanout_tree [[$block findBTerm scan_en] getNet]]]
close $channel
