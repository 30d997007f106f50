set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source $settings/route.tcl
source [file join [file dirname [info script]] timing.tcl]
file mkdir $build/reports/8_route_global

routing_layers $signal_layers $clock_layers $layer_adjustments
global_route -congestion_report_file $build/reports/8_route_global/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 8_route_global_before_repair

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental

global_connect
check_supplies
check_constraints

estimate_parasitics -global_routing
report_stage 8_route_global
save_stage 8_route_global
