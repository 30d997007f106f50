source [file join [file dirname [info script]] load.tcl]
source $settings/cts.tcl
source [file join [file dirname [info script]] timing.tcl]

set clock_tree_options {}
if {[info exists ::env(STAGE_HOOK)] && $::env(STAGE_HOOK) ne ""} {
    source $::env(STAGE_HOOK)
}
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size $clock_sinks_per_buffer \
    {*}$clock_tree_options
file mkdir $build/reports/7_cts
report_cts -out_file $build/reports/7_cts/tree.rpt

# port budgets now count from the registers' mean arrival
set clock_tree_built 1
read_sdc $::env(SDC)

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

global_connect
check_supplies
check_constraints

estimate_parasitics -placement
report_stage 7_cts
save_stage 7_cts
