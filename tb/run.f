tb/hisq_tb_pkg.sv
tb/hisq_register_host.sv
tb/hisq_link_source.sv
tb/hisq_halo_agent.sv
tb/hisq_reduction_agent.sv
tb/hisq_cluster_tb.sv
