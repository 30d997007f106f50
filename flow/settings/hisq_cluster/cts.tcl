# tree of RVT buffers on M5-like wires, the root strong enough for the eight tiles' branches
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_root_buffer BUFx24_ASAP7_75t_R

# in ps; the skew bound keeps the registers on each side of a boundary within 30 ps
set clock_max_skew 20
set clock_max_slew 45

# SRAM clock pins join the register tree after it is built, each pair by two buffers along its channel,
# fed from a tree net within reach of the channel's mouth (um) whose arrival best matches the registers
# (ps), guessed from the branch's delay and a delay for each um from the net's driver (ps)
set sram_clock_pin clk
set sram_clock_buffer BUFx12_ASAP7_75t_R
set sram_feed_reach 120.0
set sram_branch_delay 75.0
set sram_feed_delay 0.2
set sram_clock_tolerance 5.0
set sram_feed_trials 30

# repair after the tree, in ps
set setup_margin 15
set hold_margin 12
