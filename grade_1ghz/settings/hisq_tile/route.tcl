# signals up to M6; the clock keeps off M2 and M3, which the cells' pins crowd
set signal_layers M2-M6
set clock_layers M4-M6

# share of each layer's tracks that global routing leaves to the detailed router
set layer_adjustments {M2-M6 0.25}

# repair on global routes, in ps beyond the constraints' own uncertainty
set setup_margin 10
set hold_margin 10

# the ECO on extracted routes acts where slack is under these, in ps; flat timing in the cluster reads hold a few ps worse
set eco_setup_margin 10
set eco_hold_margin 8

# leakage recovery keeps this much setup slack at SS, in ps, and never brings hold under the ECO's margin
set recovery_setup_margin 20
