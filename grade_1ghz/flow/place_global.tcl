# The release's global placement (flow/place_global.tcl) with the options that the settings add, if any.
source [file join [file dirname [info script]] .. .. flow load.tcl]
source $settings/place.tcl

check_macros
if {![info exists place_global_options]} {
    set place_global_options {}
}
global_placement -timing_driven -density $place_density {*}$place_global_options

global_connect
check_supplies

save_stage 4_place_global
