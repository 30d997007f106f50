source [file join [file dirname [info script]] load.tcl]
source $settings/place.tcl

check_macros
global_placement -timing_driven -density $place_density

global_connect
check_supplies

save_stage 4_place_global
