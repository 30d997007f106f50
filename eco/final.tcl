source [file join [file dirname [info script]] .. flow cluster load.tcl]
source [file join [file dirname [info script]] procs.tcl]
source $settings/floorplan.tcl
source $settings/route.tcl
set reports $eco_build/reports/final
file mkdir $reports

# the release's final checks
check_placement
global_connect
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_constraints

drt::check_drc -output_file $reports/drc.rpt
if {![file exists $reports/drc.rpt]} {
    error "the router's check wrote no report"
}
set markers [count_violations $reports/drc.rpt]
if {$markers} {
    error "final wiring has $markers routing rule markers, listed in $reports/drc.rpt"
}
if {[info exists ::env(STAGE_HOOK)] && $::env(STAGE_HOOK) ne ""} {
    source $::env(STAGE_HOOK)
}

save_eco_stage final
set physical [list $tap_cell]
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[$cell getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match DECAP* [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells [lsort -unique $physical] $eco_build/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_build/final.spef
read_spef $eco_build/final.spef
report_clock_arrivals $reports/clock.rpt
report_stage $reports
