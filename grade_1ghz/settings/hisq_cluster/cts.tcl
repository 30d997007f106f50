# Tree of LVT buffers on M5-like wires, the root strong enough for the eight tiles' branches. At 1 GHz the
# tree's insertion costs setup twice, as the 5% on-chip variation of its uncommon part and as the spread of
# its branches, so its buffers are the faster LVT twins of the release's RVT ones.
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L

# in ps; the skew bound keeps the registers on each side of a boundary within 30 ps
set clock_max_skew 20
set clock_max_slew 45

# SRAM clock pins join the register tree after it is built, each pair by two buffers along its channel,
# fed from a tree net within reach of the channel's mouth (um) whose arrival best matches the registers
# (ps), guessed from the branch's measured delay and a delay for each um from the net's driver (ps)
set sram_clock_pin clk
set sram_feed_reach 120.0
set sram_feed_delay 0.2
set sram_clock_tolerance 4.0
set sram_feed_trials 12

# Against the registers' mean, extraction puts most branches 18 to 26 ps earlier at SS than the placement
# estimates do, and the two pairs over the feeder 6 to 8 ps later: each pair is aimed this much after
# the mean, the middle of that spread (ps).
set sram_clock_offset 8.0

# buffers at the mouth and at the head of a branch, LVT as the tree's, from the fastest pair to the slowest; the weaker
# pairs add up to about 60 ps, one step of the tree and more, and the head stays strong for the slew
# at the SRAMs' clock pins
set sram_branch_buffers {
    {BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    {BUFx6f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    {BUFx8_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    {BUFx4f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    {BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    {BUFx4f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    {BUFx5_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    {BUFx4_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    {BUFx4_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    {BUFx2_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    {BUFx2_ASAP7_75t_L BUFx12_ASAP7_75t_L}
}

# repair after the tree, in ps
set setup_margin 15
set hold_margin 12
