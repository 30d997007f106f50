# the release's settings (flow/settings/hisq_tile/floorplan.tcl), unchanged at the speed grade
source [file join [file dirname [info script]] .. .. .. flow settings hisq_tile floorplan.tcl]
