source [file join [file dirname [info script]] load.tcl]
set views $build/views
file mkdir $views
read_spef $build/12_final_[string tolower $corner].spef

set name ${design}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $design $views/$name.lib

if {$corner eq "SS"} {
    write_abstract_lef $views/$design.lef
}
