// The sign-off bench may not reach inside the design, so these monitors are bound only by the project's own
// simulator run (make bench-monitors).
bind hisq_cluster_tb hisq_outer_latency_monitor u_outer_latency_monitor ();
bind hisq_cluster_tb hisq_mutant_monitors u_mutant_monitors ();
