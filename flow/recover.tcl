set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source $settings/route.tcl
source [file join [file dirname [info script]] timing.tcl]

extract_routes 11_recover_before
report_stage 11_recover_before
set setup_floor [expr {min($recovery_setup_margin, [worst_slack -max -scene slow])}]
set hold_floor [expr {min($eco_hold_margin, [worst_slack -min -scene fast])}]
set slew_faults [sta::max_slew_violation_count]

# the three flavors of a cell share every shape but the implant, so a swap needs no new wire
proc output_slack {cell} {
    tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $cell -filter "direction == output"] { get_property $pin slack_max }]
}
set candidates {}
foreach cell [get_cells *] {
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [get_property $cell ref_name] -> kind flavor]} continue
    if {[llength [get_pins -of_objects $cell -filter "direction == output"]] == 0} continue
    set twins [expr {$flavor eq "SL" ? [list ${kind}_ASAP7_75t_R ${kind}_ASAP7_75t_L] : [list ${kind}_ASAP7_75t_R]}]
    lappend candidates [list [output_slack $cell] $cell $flavor $twins]
}

# most slack first; each swap stays only if the worst slack of the tile stays above the floors
set swapped {}
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack cell flavor twins
    if {$slack < $setup_floor} break
    set own [get_property $cell ref_name]
    foreach twin $twins {
        replace_cell $cell $twin
        if {[worst_slack -max -scene slow] >= $setup_floor && [worst_slack -min -scene fast] >= $hold_floor} {
            dict incr swapped "$flavor to [string range $twin [string last _ $twin]+1 end]"
            break
        }
        replace_cell $cell $own
    }
}
dict for {swap count} $swapped {
    puts "recovery: $count cells $swap"
}
if {[sta::max_slew_violation_count] > $slew_faults} {
    error "recovery: slew limits broken at [expr {[sta::max_slew_violation_count] - $slew_faults}] pins"
}

global_connect
check_supplies
report_stage 11_recover
save_stage 11_recover
