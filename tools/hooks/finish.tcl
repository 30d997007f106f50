# laypnr's trace of the final wiring, for opens and dead ends that the rule check does not mark
set wiring_faults [check_wiring]
if {$wiring_faults} {
    error "final wiring has $wiring_faults opens or dead ends"
}
