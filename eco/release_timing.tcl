source [file join [file dirname [info script]] .. flow cluster load.tcl]
source [file join [file dirname [info script]] procs.tcl]
source $settings/floorplan.tcl
set reports $eco_build/reports/release
file mkdir $reports

# the release's timing, which the repair keeps where the edit leaves it alone
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_clock_arrivals $reports/clock.rpt
report_stage $reports
set channel [open $reports/slack.tcl w]
puts $channel "set release_slack [list [dict create \
    setup_SS [worst_slack -max -scene SS] hold_SS [worst_slack -min -scene SS] \
    setup_FF [worst_slack -max -scene FF] hold_FF [worst_slack -min -scene FF]]]"
close $channel

# Nets with less setup slack than this (ps) take no new load: the patch taps a copy of their signal
# elsewhere, or copies their driver. One more pin with its wire slowed a register's weak output by 11 ps.
set critical_slack 40
set critical {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} continue
    set slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
    if {$slack ne "INF" && $slack < $critical_slack} {
        lappend critical [$net getName]
    }
}
set channel [open $reports/critical_nets.txt w]
puts $channel [join [lsort $critical] \n]
close $channel
puts "release timing: [llength $critical] nets with less than $critical_slack ps of setup slack"
