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
hisq_cluster_corrections,bench_direction_pass_cycles,2072
hisq_cluster_corrections,bench_iteration_cycles,21149
hisq_cluster_corrections,bench_update_pass_cycles,6160
hisq_cluster_corrections,cell_area_um2,15472.2
hisq_cluster_corrections,core_area_um2,122276
hisq_cluster_corrections,die_area_um2,123813
hisq_cluster_corrections,excepted_endpoints,47046
hisq_cluster_corrections,exceptions,8
hisq_cluster_corrections,hold_slack_ns,0.00731
hisq_cluster_corrections,max_delays_ns,11.176
hisq_cluster_corrections,period_ns,1.176
hisq_cluster_corrections,power_mw,162.546
hisq_cluster_corrections,setup_slack_ns,0.019262
hisq_cluster_corrections,synth_cells,50794
hisq_cluster_corrections,timed_endpoints,84658
hisq_cluster_corrections,wire_length_um,1.32419e+06
hisq_cluster_iteration_limit,bench_iteration_cycles,21149
hisq_cluster_iteration_limit,cell_area_um2,15470.5
hisq_cluster_iteration_limit,core_area_um2,122276
hisq_cluster_iteration_limit,die_area_um2,123813
hisq_cluster_iteration_limit,excepted_endpoints,510
hisq_cluster_iteration_limit,exceptions,8
hisq_cluster_iteration_limit,hold_slack_ns,0.00731
hisq_cluster_iteration_limit,max_delays_ns,11.176
hisq_cluster_iteration_limit,period_ns,1.176
hisq_cluster_iteration_limit,power_mw,162.546
hisq_cluster_iteration_limit,setup_slack_ns,0.019262
hisq_cluster_iteration_limit,synth_cells,51376
hisq_cluster_iteration_limit,timed_endpoints,69146
hisq_cluster_iteration_limit,wire_length_um,1.32408e+06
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
hisq_tile_1ghz,bench_iteration_cycles,21172
hisq_tile_1ghz,cell_area_um2,2836.57
hisq_tile_1ghz,core_area_um2,4414.24
hisq_tile_1ghz,die_area_um2,4619.53
hisq_tile_1ghz,excepted_endpoints,0
hisq_tile_1ghz,exceptions,2
hisq_tile_1ghz,hold_slack_ns,0.01064
hisq_tile_1ghz,period_ns,1
hisq_tile_1ghz,power_mw,6.26728
hisq_tile_1ghz,setup_slack_ns,0.024175
hisq_tile_1ghz,synth_cells,17731
hisq_tile_1ghz,timed_endpoints,9740
hisq_tile_1ghz,wire_length_um,95011.8
hisq_tile_corrections,bench_iteration_cycles,21149
hisq_tile_corrections,cell_area_um2,2753.05
hisq_tile_corrections,core_area_um2,4414.24
hisq_tile_corrections,die_area_um2,4619.53
hisq_tile_corrections,excepted_endpoints,0
hisq_tile_corrections,exceptions,1
hisq_tile_corrections,hold_slack_ns,0.009169
hisq_tile_corrections,period_ns,1.176
hisq_tile_corrections,power_mw,5.25149
hisq_tile_corrections,setup_slack_ns,0.025074
hisq_tile_corrections,synth_cells,17078
hisq_tile_corrections,timed_endpoints,12137
hisq_tile_corrections,wire_length_um,92208.3
