set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source $settings/floorplan.tcl
source $settings/finish.tcl
file mkdir $build/reports/12_final

filler_placement $filler_cells
check_placement
global_connect
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_constraints

# the router's own check of the final wiring
drt::check_drc -output_file $build/reports/12_final/drc.rpt
if {![file exists $build/reports/12_final/drc.rpt]} {
    error "the router's check wrote no report"
}
set markers [count_violations $build/reports/12_final/drc.rpt]
if {$markers} {
    error "final wiring has $markers routing rule markers, listed in $build/reports/12_final/drc.rpt"
}
if {[info exists ::env(STAGE_HOOK)] && $::env(STAGE_HOOK) ne ""} {
    source $::env(STAGE_HOOK)
}

save_stage 12_final
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $build/12_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/12_final.spef
