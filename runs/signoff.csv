name,figure,value
pec_cluster,bench_macs_per_cycle,24
pec_cluster,bench_pes_per_cluster,3
pec_cluster,cell_area_um2,4808.8
pec_cluster,core_area_um2,8866.04
pec_cluster,die_area_um2,11634.8
pec_cluster,excepted_endpoints,0
pec_cluster,exceptions,2
pec_cluster,hold_slack_ns,0.009588
pec_cluster,period_ns,0.943
pec_cluster,power_mw,17.5696
pec_cluster,setup_slack_ns,0.032406
pec_cluster,synth_cells,23097
pec_cluster,timed_endpoints,36427
pec_cluster,wire_length_um,169134
pec_cluster_b1,bench_macs_per_cycle,24
pec_cluster_b1,bench_pes_per_cluster,3
pec_cluster_b1,cell_area_um2,4808.8
pec_cluster_b1,core_area_um2,8866.04
pec_cluster_b1,die_area_um2,11634.8
pec_cluster_b1,excepted_endpoints,0
pec_cluster_b1,exceptions,2
pec_cluster_b1,hold_slack_ns,0.009598
pec_cluster_b1,period_ns,0.943
pec_cluster_b1,power_mw,17.5581
pec_cluster_b1,setup_slack_ns,0.03142
pec_cluster_b1,synth_cells,23121
pec_cluster_b1,timed_endpoints,36427
pec_cluster_b1,wire_length_um,169282
pec_router,bench_macs_per_cycle,24
pec_router,bench_pes_per_cluster,3
pec_router,cell_area_um2,3637.56
pec_router,core_area_um2,10694.5
pec_router,die_area_um2,10939.2
pec_router,excepted_endpoints,0
pec_router,exceptions,2
pec_router,hold_slack_ns,0.002264
pec_router,period_ns,0.943
pec_router,power_mw,19.7958
pec_router,setup_slack_ns,0.047962
pec_router,synth_cells,14770
pec_router,timed_endpoints,33309
pec_router,wire_length_um,207187
pec_tile,bench_macs_per_cycle,24
pec_tile,bench_pes_per_cluster,3
pec_tile,cell_area_um2,2329.2
pec_tile,core_area_um2,74911.3
pec_tile,die_area_um2,76099
pec_tile,excepted_endpoints,0
pec_tile,exceptions,2
pec_tile,hold_slack_ns,0.008896
pec_tile,macs_per_cycle_over_peak,0
pec_tile,period_ns,0.943
pec_tile,power_mw,92.2125
pec_tile,setup_slack_ns,0.051029
pec_tile,synth_cells,9295
pec_tile,timed_endpoints,13452
pec_tile,wire_length_um,214152
pec_tile_b1,bench_macs_per_cycle,24
pec_tile_b1,bench_pes_per_cluster,3
pec_tile_b1,cell_area_um2,2329.2
pec_tile_b1,core_area_um2,74911.3
pec_tile_b1,die_area_um2,76099
pec_tile_b1,excepted_endpoints,0
pec_tile_b1,exceptions,2
pec_tile_b1,hold_slack_ns,0.008896
pec_tile_b1,macs_per_cycle_over_peak,0
pec_tile_b1,period_ns,0.943
pec_tile_b1,power_mw,92.1662
pec_tile_b1,setup_slack_ns,0.050989
pec_tile_b1,synth_cells,9379
pec_tile_b1,timed_endpoints,13457
pec_tile_b1,wire_length_um,214374
