source [file join [file dirname [info script]] load.tcl]
source $settings/floorplan.tcl
source $settings/route.tcl
set reports $build/reports/8_global_route
file mkdir $reports

routing_layers $signal_layers $clock_layers $layer_adjustments

# the overflow that a global route leaves: gcell edges with more wires than tracks
proc overflow_of {messages} {
    set overflow 0
    foreach line [split $messages \n] {
        if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> count]} {
            set overflow [expr {max($overflow, $count)}]
        }
        if {[regexp {GRT-9014\] (\d+) gcell edges have more wires} $line -> count]} {
            set overflow [expr {max($overflow, $count)}]
        }
    }
    return $overflow
}
utl::teeStringBegin
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
set overflow [overflow_of [utl::teeStringEnd]]
puts "global route: overflow $overflow before repair"

# timing on the routes
estimate_parasitics -global_routing
file mkdir $reports/routes
report_clock_arrivals $reports/routes/clock.rpt
report_stage $reports/routes

# repairs, the cells they touch placed and their nets routed again, the rest kept
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
utl::teeStringBegin
global_route -end_incremental
set overflow [overflow_of [utl::teeStringEnd]]
global_connect
estimate_parasitics -global_routing
check_supplies
check_constraints
report_clock_arrivals $reports/clock.rpt
report_stage $reports
set channel [open $reports/summary.rpt a]
puts $channel "overflow $overflow"
close $channel
puts "global route: overflow $overflow"

save_stage 8_global_route
if {$overflow > 0} {
    error "global route: $overflow overflowing tracks; see $reports/congestion.rpt"
}
