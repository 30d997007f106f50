source [file join [file dirname [info script]] load.tcl]
source $settings/floorplan.tcl
source $settings/route.tcl
set reports $build/reports/9_route
file mkdir $reports

routing_layers $signal_layers $clock_layers $layer_adjustments

# fillers first, so that the router sees every cell; the guides follow from a fresh global route
filler_placement $filler_cells
global_connect
check_placement
global_route

detailed_route -output_drc $reports/drc.rpt -verbose 1
set violations [count_violations $reports/drc.rpt]
puts "route: $violations violations left"

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
check_supplies
report_clock_arrivals $reports/clock.rpt
report_stage $reports
set channel [open $reports/summary.rpt a]
puts $channel "violations $violations"
close $channel

save_stage 9_route
