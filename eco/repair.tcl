source [file join [file dirname [info script]] .. flow cluster load.tcl]
source [file join [file dirname [info script]] procs.tcl]
source $settings/floorplan.tcl
source $settings/route.tcl
set reports $eco_build/reports/repair
file mkdir $reports/routed

routing_layers $signal_layers $clock_layers $layer_adjustments
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_clock_arrivals $reports/routed/clock.rpt
report_stage $reports/routed

# The release's repair on extracted wires, with its margins, or with the release's own slack where that
# is less, so that it acts only where the edit took slack. Cells are not moved for shorter wires, which
# would also move the clock tree, and only what the repair adds or resizes is legalized.
set release [read_release_slack]
set setup_floor [expr {min($eco_setup_margin, [dict get $release setup_SS], [dict get $release setup_FF])}]
set hold_floor [expr {min($eco_hold_margin, [dict get $release hold_SS], [dict get $release hold_FF])}]
puts "eco repair: setup margin [format %.1f $setup_floor] ps, hold margin [format %.1f $hold_floor] ps"

set slow_leaves [slow_clock_leaves $clock_leaf_slew]
puts "eco repair: worst clock pin slew [format %.1f [worst_clock_pin_slew]] ps at $corner, [dict size $slow_leaves] leaves over $clock_leaf_slew ps"
set misses [expr {[dict size $slow_leaves] > 0}]
foreach scene $corners {
    if {[worst_slack -max -scene $scene] < $setup_floor || [worst_slack -min -scene $scene] < $hold_floor} {
        set misses 1
    }
}
if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count] || [sta::max_fanout_violation_count]} {
    set misses 1
}

if {$misses} {
    set before [net_ends]
    set masters [instance_masters]
    remove_fillers
    global_route -start_incremental
    split_clock_leaves $slow_leaves
    if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count] || [sta::max_fanout_violation_count]} {
        repair_design
    }
    repair_timing -setup -setup_margin $setup_floor -skip_cell_moves
    set hold_misses 0
    foreach scene $corners {
        if {[worst_slack -min -scene $scene] < $hold_floor} {
            set hold_misses 1
        }
    }
    # ends that meet the margin get no padding, which the repair gives else to about a thousand of the
    # release's own
    if {$hold_misses} {
        repair_timing -hold -hold_margin $hold_floor -hold_missed_only -skip_cell_moves
    }
    set movable {}
    dict for {name master} [instance_masters] {
        if {![dict exists $masters $name] || [dict get $masters $name] ne $master} {
            lappend movable $name
        }
    }
    puts "eco repair: [llength $movable] cells added or resized"
    place_only $movable
    filler_placement $filler_cells
    check_placement
    global_connect

    set changed [unwire_changed $before]
    puts "eco repair: [llength $changed] nets to route again"
    set channel [open $reports/nets.txt w]
    puts $channel [join [lsort $changed] \n]
    close $channel
    global_route -end_incremental
    detailed_route -output_drc $reports/drc.rpt -verbose 1
    puts "eco repair: [count_violations $reports/drc.rpt] violations left"
    check_routed
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    puts "eco repair: worst clock pin slew [format %.1f [worst_clock_pin_slew]] ps at $corner after repair"
} else {
    puts "eco repair: nothing to repair"
}

check_supplies
check_constraints
report_clock_arrivals $reports/clock.rpt
report_stage $reports
save_eco_stage repair
