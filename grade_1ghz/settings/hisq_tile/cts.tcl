# clock tree of RVT buffers; the estimate takes clock wires on M5, where the tree is routed
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_wire_layer M5
set clock_sinks_per_buffer 24

# in ps; registers at the ports must stay within 30 ps of the mean arrival, and clock pins under 60 ps of slew at TT
set clock_max_skew 25
set clock_max_slew 50

# repair behind the tree, in ps beyond the constraints' own uncertainty
set setup_margin 15
set hold_margin 6
