set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source $settings/route.tcl
source [file join [file dirname [info script]] timing.tcl]
file mkdir $build/reports/10_eco

routing_layers $signal_layers $clock_layers $layer_adjustments
extract_routes 10_eco_before
report_stage 10_eco_before

# hold buffers and resizes where extraction shows a miss, then routes for the nets they touched
set misses [expr {[worst_slack -max] < $eco_setup_margin || [worst_slack -min] < $eco_hold_margin}]
if {$misses} {
    set before [net_ends]
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    check_placement

    # wires of a net whose pins changed or moved are rebuilt; the router keeps every other wire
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
    detailed_route -output_drc $build/reports/10_eco/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
    extract_routes 10_eco
} else {
    puts "eco: nothing to repair"
}

global_connect
check_supplies
check_constraints
report_stage 10_eco
save_stage 10_eco
