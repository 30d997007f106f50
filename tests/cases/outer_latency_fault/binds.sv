// a limit below the design's 16 cycles, which the monitor must report
bind hisq_cluster_tb hisq_outer_latency_monitor #(.LATENCY_LIMIT(15)) u_outer_latency_monitor ();
