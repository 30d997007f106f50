set clock_layers M4-M7

# share of each layer's tracks kept from the global router, for the detailed router's own detours
set layer_adjustments {
    M2 0.45
    M3 0.30
    M4-M7 0.20
}

# repair on global routes, in ps
set setup_margin 10
set hold_margin 10

# Fillers go in before detailed routing, so that the router sees them, and each gap takes the implant
# of its row. Decaps fill the wide gaps, or the plain fillers alone come to over a million cells.
set filler_cells {}
foreach flavor {R L SL} {
    foreach size {10 6 4 2 1} {
        lappend filler_cells DECAPx${size}_ASAP7_75t_$flavor
    }
    lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# the ECO on extracted wires acts where slack is under these, in ps
set eco_setup_margin 8
set eco_hold_margin 8

# Clock leaves are split where a register's clock pin sees more slew than this at SS (ps). The
# sign-off limit is 60 ps at TT, and SS reads 1.15 to 1.2 times TT on these pins, so this keeps about
# 8 ps of that limit.
set clock_leaf_slew 62

# leakage recovery keeps this much setup slack at SS, in ps, and never brings hold under the ECO's margin
set recovery_setup_margin 12

# cells with at least this setup slack at their output, in ps, are swapped in batches of this many,
# halved down to the smallest where a batch fails
set recovery_least_slack 40
set recovery_batch 1000
set recovery_smallest_batch 60
