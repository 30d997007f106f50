name,figure,value
hisq_cluster,bench_iteration_cycles,21149
hisq_cluster,cell_area_um2,15465.2
hisq_cluster,core_area_um2,122276
hisq_cluster,die_area_um2,123813
hisq_cluster,excepted_endpoints,510
hisq_cluster,exceptions,8
hisq_cluster,hold_slack_ns,0.00731
hisq_cluster,max_delays_ns,11.176
hisq_cluster,period_ns,1.176
hisq_cluster,power_mw,162.541
hisq_cluster,setup_slack_ns,0.019095
hisq_cluster,synth_cells,50742
hisq_cluster,timed_endpoints,69140
hisq_cluster,wire_length_um,1.32346e+06
hisq_tile,bench_iteration_cycles,21149
hisq_tile,cell_area_um2,2753.05
hisq_tile,core_area_um2,4414.24
hisq_tile,die_area_um2,4619.53
hisq_tile,excepted_endpoints,0
hisq_tile,exceptions,2
hisq_tile,hold_slack_ns,0.009169
hisq_tile,period_ns,1.176
hisq_tile,power_mw,5.25149
hisq_tile,setup_slack_ns,0.025074
hisq_tile,synth_cells,17078
hisq_tile,timed_endpoints,9740
hisq_tile,wire_length_um,92208.3
