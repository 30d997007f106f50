tb/hisq_outer_latency_monitor.sv
tb/hisq_tile_monitor.sv
tb/hisq_mutant_monitors.sv
tb/hisq_monitor_binds.sv
