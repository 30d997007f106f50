source [file join [file dirname [info script]] load.tcl]
source $settings/floorplan.tcl
source $settings/route.tcl
set reports $build/reports/11_recover
file mkdir $reports

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
file mkdir $reports/before
report_stage $reports/before
set setup_floor [expr {min($recovery_setup_margin, [worst_slack -max -scene SS])}]
set hold_floor [expr {min($eco_hold_margin, [worst_slack -min -scene FF])}]
set limit_faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# Slack goes to leakage: the flavors of a cell differ in their implant alone, so a swap keeps every
# wire, and neighbours of other flavors are as common as after placement. Cells are swapped in
# batches, those with the most slack first; a batch that takes a corner under its floor is undone
# and tried again in halves.
proc output_slack {cell} {
    set slacks [lmap pin [get_pins -of_objects $cell -filter "direction == output"] { get_property $pin slack_max }]
    set slacks [lsearch -all -inline -not $slacks INF]
    expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 1e9}
}
proc holds {} {
    global setup_floor hold_floor
    expr {[worst_slack -max -scene SS] >= $setup_floor && [worst_slack -min -scene FF] >= $hold_floor}
}
proc swap {batch} {
    foreach item $batch {
        lassign $item cell own twin
        replace_cell $cell $twin
    }
    if {[holds]} {
        return [llength $batch]
    }
    foreach item $batch {
        lassign $item cell own twin
        replace_cell $cell $own
    }
    if {[llength $batch] <= $::recovery_smallest_batch} {
        return 0
    }
    set half [expr {[llength $batch] / 2}]
    expr {[swap [lrange $batch 0 [expr {$half - 1}]]] + [swap [lrange $batch $half end]]}
}
set candidates {}
foreach cell [get_cells *] {
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [get_property $cell ref_name] -> kind flavor]} continue
    if {![llength [get_pins -of_objects $cell -filter "direction == output"]]} continue
    set slack [output_slack $cell]
    if {$slack < $recovery_least_slack} continue
    lappend candidates [list $slack $cell [get_property $cell ref_name] ${kind}_ASAP7_75t_R]
}
set candidates [lmap item [lsort -real -decreasing -index 0 $candidates] { lrange $item 1 end }]
set swapped 0
for {set start 0} {$start < [llength $candidates]} {incr start $recovery_batch} {
    incr swapped [swap [lrange $candidates $start [expr {$start + $recovery_batch - 1}]]]
}
puts "recovery: $swapped of [llength $candidates] LVT and SLVT cells with [format %.0f $recovery_least_slack] ps or more to RVT"

if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > $limit_faults} {
    error "recovery: slew or capacitance limits broken at more pins than before"
}

check_placement
global_connect
check_supplies
check_constraints
report_stage $reports
save_stage 11_recover
