// the monitors as in the monitor runs, and one fault forced inside the design for each run
bind hisq_cluster_tb hisq_outer_latency_monitor u_outer_latency_monitor ();
bind hisq_cluster_tb hisq_mutant_monitors u_mutant_monitors ();
bind hisq_cluster_tb hisq_mutant_faults u_mutant_faults ();
