source [file join [file dirname [info script]] load.tcl]
file mkdir $build/views
set constraints $build/views/${design}_$::env(SDC_MODE).sdc
write_sdc -no_timestamp $constraints

# the writer's comments name the session's Liberty files; the delivered constraints name none
set channel [open $constraints]
set lines [split [read -nonewline $channel] \n]
close $channel
set channel [open $constraints w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*#}] \n]
close $channel
