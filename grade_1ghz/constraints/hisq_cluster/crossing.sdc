# The configuration clock has no phase relation to the core clock. Every path between them ends in a
# synchronizer or in data that a synchronized level qualifies, so it is bounded to one core period,
# which keeps held data ahead of the level that announces it, and has no hold check. The groups keep
# their paths (-allow_paths), or they would remove that bound.
set_clock_groups -asynchronous -allow_paths -group [get_clocks clk] -group [get_clocks cfg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# The resets are asynchronous at the pins and enter only two-stage synchronizers, on clk and on cfg_clk.
# Their input delays give the paths a start, and the maximum delay bounds them.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$config_outside 0 [get_ports cfg_rst_n]
set reset_inputs [get_ports {rst_n cfg_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
