set tile_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set tile_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set tile_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SDC_MODE)]} {
    set tile_mode $::env(SDC_MODE)
}
set tile_constraints [file join [file dirname [info script]] hisq_tile]

source [file join $tile_constraints $tile_mode.sdc]
source [file join $tile_constraints clock.sdc]
source [file join $tile_constraints electrical.sdc]

source /opt/signoff/sdc.tcl
set tile_outside [at_mean_arrival clk]

source [file join $tile_constraints beat.sdc]
source [file join $tile_constraints result.sdc]
source [file join $tile_constraints scan.sdc]
