# HISQ hop tile, 1 GHz speed grade: a hardened partition instantiated eight times in hisq_cluster_1ghz.
# Port budgets of a partition follow the cluster's and stand in the project's own configuration.
kind = "block"
kit = "asap7"
cells = 34200                     # twice the tile's 17,100 synthesized cells, as a ceiling

[limits]
ir_drop_pct = 0.5                 # the tile's share of the 2% per rail; the cluster takes 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, functional mode: 1 GHz at SS, 0.63 V, 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.000

# scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

# hold 8 ps, setup 35 ps, in every mode
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

# outline of the 850 MHz release, kept: 96.12 x 48.06 um, 2:1
[[goal]]
figure = "die_area_um2"
max = 4620
