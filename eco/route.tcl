source [file join [file dirname [info script]] .. flow cluster load.tcl]
source [file join [file dirname [info script]] procs.tcl]
source $settings/floorplan.tcl
source $settings/route.tcl
set reports $eco_build/reports/route
file mkdir $reports

# the nets that the edit took off go on from their incremental guides; every other wire is loaded as it is
routing_layers $signal_layers $clock_layers $layer_adjustments
detailed_route -output_drc $reports/drc.rpt -verbose 1
set violations [count_violations $reports/drc.rpt]
puts "eco route: $violations violations left"
check_routed

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
check_supplies
check_constraints
report_clock_arrivals $reports/clock.rpt
report_stage $reports
set channel [open $reports/summary.rpt a]
puts $channel "violations $violations"
close $channel

save_eco_stage route
