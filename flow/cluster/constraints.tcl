source [file join [file dirname [info script]] load.tcl]
file mkdir $build/views
write_sdc -no_timestamp $build/views/${design}_$::env(SDC_MODE).sdc
