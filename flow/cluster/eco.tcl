source [file join [file dirname [info script]] load.tcl]
source $settings/floorplan.tcl
source $settings/route.tcl
set reports $build/reports/10_eco
file mkdir $reports

routing_layers $signal_layers $clock_layers $layer_adjustments

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
file mkdir $reports/routed
report_clock_arrivals $reports/routed/clock.rpt
report_stage $reports/routed

# Repairs after the tree move registers away from their leaf's driver, and the long wire that
# remains slows the clock edges at them: those leaves are split on extracted wires.
set slow_leaves [slow_clock_leaves $clock_leaf_slew]
puts "eco: worst clock pin slew [format %.1f [worst_clock_pin_slew]] ps at $corner, [dict size $slow_leaves] leaves over $clock_leaf_slew ps"

# Buffers and resizes where the extracted wires miss, in the room that the fillers give up; only
# the nets whose ends changed lose their wires, and the router keeps every other one. The limits
# are repaired only where broken: on extracted wires the repair strings buffers along high fanouts.
set misses 0
foreach scene $corners {
    if {[worst_slack -max -scene $scene] < $eco_setup_margin || [worst_slack -min -scene $scene] < $eco_hold_margin} {
        set misses 1
    }
}
if {[dict size $slow_leaves]} {
    set misses 1
}
if {$misses} {
    set before [net_ends]
    remove_fillers
    global_route -start_incremental
    split_clock_leaves $slow_leaves
    if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count] || [sta::max_fanout_violation_count]} {
        repair_design
    }
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    filler_placement $filler_cells
    check_placement
    global_connect

    set rerouted 0
    dict for {name pins} [net_ends] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "eco: $rerouted nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $reports/drc.rpt -verbose 1
    puts "eco: [count_violations $reports/drc.rpt] violations left"
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    puts "eco: worst clock pin slew [format %.1f [worst_clock_pin_slew]] ps at $corner after repair"
} else {
    puts "eco: nothing to repair"
}

check_supplies
check_constraints
report_clock_arrivals $reports/clock.rpt
report_stage $reports
save_stage 10_eco
