# Setup timing of one stage at SS for the speed grade's trial and plan: worst and total slack, the worst
# setup slack of every endpoint, and the worst paths of each path group with every cell's master, which
# grade_1ghz/timing_summary.py bins and groups. The stage is loaded as the release's flow loads it:
# TIMING_LOADER names flow/load.tcl (placement of either level) or flow/cluster/load.tcl (the cluster with
# its tree built), and TIMING_PARASITICS is placement or global_routing.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
set clock_tree_built $::clock_tree_built
source $::env(TIMING_LOADER)
set out $::env(TIMING_OUT)
file mkdir $out

switch -- $::env(TIMING_PARASITICS) {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default { error "timing_report: TIMING_PARASITICS is $::env(TIMING_PARASITICS), not placement or global_routing" }
}

set channel [open $out/summary.txt w]
puts $channel [format "setup wns %.1f ps" [worst_slack -max]]
puts $channel [format "setup tns %.1f ps" [total_negative_slack -max]]
set endpoints [sta::endpoints]
puts $channel [format "endpoints %d" [llength $endpoints]]
close $channel

# each endpoint's worst setup slack; an endpoint that no path reaches has none and is written so
set channel [open $out/endpoints.tsv w]
foreach pin $endpoints {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e29} {
        set slack none
    }
    puts $channel "[get_full_name $pin]\t$slack"
}
close $channel

report_checks -path_delay max -group_path_count $::env(TIMING_PATHS) -endpoint_path_count 1 -digits 1 > $out/paths.rpt
puts "timing_report: [llength $endpoints] endpoints, wns [worst_slack -max] ps"
