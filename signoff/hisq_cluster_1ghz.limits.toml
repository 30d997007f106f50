# HISQ normal-operator cluster, 1 GHz speed grade: eight hisq_tile partitions, twenty SRAMs and the top's own logic.
kind = "block"
kit = "asap7"
cells = 101400                    # twice the 50,700 synthesized cells of the top's own logic at N = 3, as a ceiling

[limits]
ir_drop_pct = 1.5                 # the cluster's share of the 2% per rail; each tile takes 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 2.5 mW per SRAM at 850 MHz, scaled with the clock to 1 GHz (2.94 mW) and rounded up
[power]
macro_mw = { fakeram_256x128 = 2.95 }

# core clock, functional mode: 1 GHz at SS, 0.63 V, 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.000

# configuration clock, asynchronous to the core
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 5.0

# scan shift at 100 MHz, both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

# hold 8 ps, setup 35 ps, in every mode
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

# scan ports: 40% of the clock period each way, in every mode
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# link stream, south edge: the memory fabric is far, both ways
[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]

# halo in and out, north edge
[[timing.port]]
name = ["halo_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.53]

# reduction port, north edge: the chip reduction tree
[[timing.port]]
name = ["red_*"]
modes = ["func"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]

# register port, west edge, on cfg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# every port in scan shift: tester timing at 40% of the period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads of every port, clocks and resets included
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# one CG iteration on the 2,048-site lattice, without the two reduction round trips
[[goal]]
figure = "bench_iteration_cycles"
max = 21500

# outline of the 850 MHz release, kept so that the speed grade is a drop-in: 416.88 x 297.00 um, 1.4:1
[[goal]]
figure = "die_area_um2"
max = 123814
