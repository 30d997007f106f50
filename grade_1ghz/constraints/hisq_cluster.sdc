set cluster_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set cluster_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set cluster_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SDC_MODE)]} {
    set cluster_mode $::env(SDC_MODE)
}
set cluster_constraints [file join [file dirname [info script]] hisq_cluster]

source [file join $cluster_constraints $cluster_mode.sdc]
source [file join $cluster_constraints clock.sdc]
source [file join $cluster_constraints electrical.sdc]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set config_outside [at_mean_arrival cfg_clk]

source [file join $cluster_constraints crossing.sdc]
source [file join $cluster_constraints link.sdc]
source [file join $cluster_constraints halo.sdc]
source [file join $cluster_constraints reduction.sdc]
source [file join $cluster_constraints register.sdc]
source [file join $cluster_constraints scan.sdc]
