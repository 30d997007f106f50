source [file join [file dirname [info script]] load.tcl]
source $settings/floorplan.tcl
source $settings/place.tcl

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
