source [file join [file dirname [info script]] load.tcl]
set views $build/views
file mkdir $views
read_spef $build/12_final_[string tolower $corner].spef

set name ${design}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $design $views/$name.lib

# The port budgets count from each clock's mean arrival at the registers, which the timing view does not
# carry: it gives only the earliest and the latest. The mean at this corner, with the same parasitics
# and the same undriven clock pins as the view, goes beside it, so that the chip's tree can be balanced
# to it and the hand-off check can count the budgets from it.
set channel [open $views/${name}_clocks.rpt w]
puts $channel "# $design at $corner: mean clock arrival at the registers' clock pins, in ps after the clock's pin,"
puts $channel "# SRAMs, tiles and clock gates left out; the port budgets count from it"
puts $channel [format "%-8s %8s" clock mean_ps]
foreach clock {clk cfg_clk} {
    set mean [mean_clock_arrival $clock]
    if {$mean <= 0} {
        error "views: no mean arrival of $clock at $corner"
    }
    puts $channel [format "%-8s %8.1f" $clock $mean]
}
close $channel

if {$corner eq "SS"} {
    write_abstract_lef $views/$design.lef
}
