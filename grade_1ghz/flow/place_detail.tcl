# The release's detailed placement (flow/place_detail.tcl) with the clock gates upsized first: at 1 GHz the
# branches behind the RTL's ICGx1 gates come out of global routing up to 160 ps late, the gate driving its
# branch's wire at 120 ps of slew (run record "Speed grade at 1 GHz, closure", attempt 3). Each gate takes the
# master that the settings name (clock_gate_master), with the same pins, before repair and legalization.
source [file join [file dirname [info script]] .. .. flow load.tcl]
source $settings/floorplan.tcl
source $settings/place.tcl

if {[info exists clock_gate_master]} {
    set db [ord::get_db]
    set master [$db findMaster $clock_gate_master]
    if {$master eq "NULL"} {
        error "place_detail: no master $clock_gate_master"
    }
    set swapped 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
            if {![$inst swapMaster $master]} {
                error "place_detail: [$inst getName] does not take $clock_gate_master"
            }
            incr swapped
        }
    }
    puts "place_detail: $swapped clock gates take $clock_gate_master"
}

estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

global_connect
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_constraints

save_stage 6_place
write_verilog -remove_cells [list $tap_cell] $build/6_place.v
