tb/hisq_outer_latency_monitor.sv
tb/hisq_monitor_binds.sv
