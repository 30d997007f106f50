source [file join [file dirname [info script]] load.tcl]
source $settings/power_grid.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the corridor obstruction keeps the M6 straps out of the band
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
foreach layer {M1 M2} {
    add_pdn_stripe -grid core -layer $layer -followpins -offset 0 \
        -width [dict get $rails width] -pitch [dict get $rails pitch]
}
dict for {layer strap} $straps {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 2_power_grid
