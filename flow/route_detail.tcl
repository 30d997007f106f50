set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source $settings/route.tcl
source [file join [file dirname [info script]] timing.tcl]
file mkdir $build/reports/9_route

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/reports/9_route/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

global_connect
check_supplies
save_stage 9_route
