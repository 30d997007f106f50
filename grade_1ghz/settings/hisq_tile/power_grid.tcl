# The release's settings (flow/settings/hisq_tile/power_grid.tcl) with the M5 straps at half its pitch: at 1 GHz
# the tile's static drop read 0.53% on VDD and 0.55% on VSS against its 0.5%, worst at the clock's root buffer
# in the M6 corridor, where only the M5 straps carry the supply from the M6 straps outside the corridor (run
# record "Speed grade at 1 GHz, closure")
source [file join [file dirname [info script]] .. .. .. flow settings hisq_tile power_grid.tcl]
dict set straps M5 pitch 2.7
