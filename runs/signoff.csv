name,figure,value
pec_cluster,bench_macs_per_cycle,24
pec_cluster,bench_pes_per_cluster,3
pec_cluster,cell_area_um2,4722.68
pec_cluster,core_area_um2,8866.04
pec_cluster,die_area_um2,11634.8
pec_cluster,excepted_endpoints,0
pec_cluster,exceptions,2
pec_cluster,hold_slack_ns,0.007433
pec_cluster,period_ns,0.943
pec_cluster,power_mw,17.669
pec_cluster,setup_slack_ns,0.034388
pec_cluster,synth_cells,23097
pec_cluster,timed_endpoints,36427
pec_cluster,wire_length_um,178790
pec_cluster_1200,bench_macs_per_cycle,24
pec_cluster_1200,bench_pes_per_cluster,3
pec_cluster_1200,cell_area_um2,4757.41
pec_cluster_1200,core_area_um2,8866.04
pec_cluster_1200,die_area_um2,11634.8
pec_cluster_1200,excepted_endpoints,0
pec_cluster_1200,exceptions,2
pec_cluster_1200,hold_slack_ns,0.007847
pec_cluster_1200,period_ns,0.833
pec_cluster_1200,power_mw,20.1467
pec_cluster_1200,setup_slack_ns,0.033362
pec_cluster_1200,synth_cells,23277
pec_cluster_1200,timed_endpoints,36427
pec_cluster_1200,wire_length_um,173655
pec_cluster_b1,bench_macs_per_cycle,24
pec_cluster_b1,bench_pes_per_cluster,3
pec_cluster_b1,cell_area_um2,4722.68
pec_cluster_b1,core_area_um2,8866.04
pec_cluster_b1,die_area_um2,11634.8
pec_cluster_b1,excepted_endpoints,0
pec_cluster_b1,exceptions,2
pec_cluster_b1,hold_slack_ns,0.007463
pec_cluster_b1,period_ns,0.943
pec_cluster_b1,power_mw,17.6677
pec_cluster_b1,setup_slack_ns,0.034414
pec_cluster_b1,synth_cells,23121
pec_cluster_b1,timed_endpoints,36427
pec_cluster_b1,wire_length_um,178951
pec_router,bench_macs_per_cycle,24
pec_router,bench_pes_per_cluster,3
pec_router,cell_area_um2,3513.18
pec_router,core_area_um2,10694.5
pec_router,die_area_um2,10939.2
pec_router,excepted_endpoints,0
pec_router,exceptions,2
pec_router,hold_slack_ns,0.009483
pec_router,period_ns,0.943
pec_router,power_mw,19.8943
pec_router,setup_slack_ns,0.016786
pec_router,synth_cells,14770
pec_router,timed_endpoints,33309
pec_router,wire_length_um,208507
pec_router_1200,bench_macs_per_cycle,24
pec_router_1200,bench_pes_per_cluster,3
pec_router_1200,cell_area_um2,3498.94
pec_router_1200,core_area_um2,10694.5
pec_router_1200,die_area_um2,10939.2
pec_router_1200,excepted_endpoints,0
pec_router_1200,exceptions,2
pec_router_1200,hold_slack_ns,0.00411
pec_router_1200,period_ns,0.833
pec_router_1200,power_mw,22.4374
pec_router_1200,setup_slack_ns,0.032658
pec_router_1200,synth_cells,14599
pec_router_1200,timed_endpoints,33309
pec_router_1200,wire_length_um,210668
pec_tile,bench_macs_per_cycle,24
pec_tile,bench_pes_per_cluster,3
pec_tile,cell_area_um2,1874.04
pec_tile,core_area_um2,74911.3
pec_tile,die_area_um2,76099
pec_tile,excepted_endpoints,0
pec_tile,exceptions,2
pec_tile,hold_slack_ns,0.004885
pec_tile,macs_per_cycle_over_peak,0
pec_tile,period_ns,0.943
pec_tile,power_mw,92.4515
pec_tile,setup_slack_ns,0.041026
pec_tile,synth_cells,9451
pec_tile,timed_endpoints,13557
pec_tile,wire_length_um,213444
pec_tile_1200,bench_macs_per_cycle,24
pec_tile_1200,bench_pes_per_cluster,3
pec_tile_1200,cell_area_um2,1892.83
pec_tile_1200,core_area_um2,74911.3
pec_tile_1200,die_area_um2,76099
pec_tile_1200,excepted_endpoints,0
pec_tile_1200,exceptions,2
pec_tile_1200,hold_slack_ns,0.008946
pec_tile_1200,macs_per_cycle_over_peak,0
pec_tile_1200,period_ns,0.833
pec_tile_1200,power_mw,105.33
pec_tile_1200,setup_slack_ns,0.039762
pec_tile_1200,synth_cells,9525
pec_tile_1200,timed_endpoints,13556
pec_tile_1200,wire_length_um,213702
pec_tile_b1,bench_macs_per_cycle,24
pec_tile_b1,bench_pes_per_cluster,3
pec_tile_b1,cell_area_um2,1874.04
pec_tile_b1,core_area_um2,74911.3
pec_tile_b1,die_area_um2,76099
pec_tile_b1,excepted_endpoints,0
pec_tile_b1,exceptions,2
pec_tile_b1,hold_slack_ns,0.004533
pec_tile_b1,macs_per_cycle_over_peak,0
pec_tile_b1,period_ns,0.943
pec_tile_b1,power_mw,92.4463
pec_tile_b1,setup_slack_ns,0.041026
pec_tile_b1,synth_cells,9206
pec_tile_b1,timed_endpoints,13562
pec_tile_b1,wire_length_um,213700
