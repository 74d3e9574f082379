name,figure,value
pec_cluster,bench_macs_per_cycle,24
pec_cluster,bench_pes_per_cluster,3
pec_cluster,cell_area_um2,4742.7
pec_cluster,core_area_um2,8866.04
pec_cluster,die_area_um2,11634.8
pec_cluster,excepted_endpoints,0
pec_cluster,exceptions,2
pec_cluster,hold_slack_ns,0.012212
pec_cluster,period_ns,0.943
pec_cluster,power_mw,18.1476
pec_cluster,setup_slack_ns,0.032521
pec_cluster,synth_cells,23310
pec_cluster,timed_endpoints,34642
pec_cluster,wire_length_um,176125
pec_cluster_1200,bench_macs_per_cycle,24
pec_cluster_1200,bench_pes_per_cluster,3
pec_cluster_1200,cell_area_um2,4843.1
pec_cluster_1200,core_area_um2,8866.04
pec_cluster_1200,die_area_um2,11634.8
pec_cluster_1200,excepted_endpoints,0
pec_cluster_1200,exceptions,2
pec_cluster_1200,hold_slack_ns,0.012485
pec_cluster_1200,period_ns,0.833
pec_cluster_1200,power_mw,20.8144
pec_cluster_1200,setup_slack_ns,0.034503
pec_cluster_1200,synth_cells,24404
pec_cluster_1200,timed_endpoints,34642
pec_cluster_1200,wire_length_um,183482
pec_cluster_b1,bench_macs_per_cycle,24
pec_cluster_b1,bench_pes_per_cluster,3
pec_cluster_b1,cell_area_um2,4742.7
pec_cluster_b1,core_area_um2,8866.04
pec_cluster_b1,die_area_um2,11634.8
pec_cluster_b1,excepted_endpoints,0
pec_cluster_b1,exceptions,2
pec_cluster_b1,hold_slack_ns,0.012212
pec_cluster_b1,period_ns,0.943
pec_cluster_b1,power_mw,18.1441
pec_cluster_b1,setup_slack_ns,0.033954
pec_cluster_b1,synth_cells,23698
pec_cluster_b1,timed_endpoints,34642
pec_cluster_b1,wire_length_um,176230
pec_router,bench_macs_per_cycle,24
pec_router,bench_pes_per_cluster,3
pec_router,cell_area_um2,3581.74
pec_router,core_area_um2,10694.5
pec_router,die_area_um2,10939.2
pec_router,excepted_endpoints,0
pec_router,exceptions,2
pec_router,hold_slack_ns,0.006223
pec_router,period_ns,0.943
pec_router,power_mw,19.9565
pec_router,setup_slack_ns,0.045614
pec_router,synth_cells,14770
pec_router,timed_endpoints,33309
pec_router,wire_length_um,209952
pec_router_1200,bench_macs_per_cycle,24
pec_router_1200,bench_pes_per_cluster,3
pec_router_1200,cell_area_um2,3614.92
pec_router_1200,core_area_um2,10694.5
pec_router_1200,die_area_um2,10939.2
pec_router_1200,excepted_endpoints,0
pec_router_1200,exceptions,2
pec_router_1200,hold_slack_ns,0.013276
pec_router_1200,period_ns,0.833
pec_router_1200,power_mw,22.8027
pec_router_1200,setup_slack_ns,0.028061
pec_router_1200,synth_cells,14599
pec_router_1200,timed_endpoints,33309
pec_router_1200,wire_length_um,213710
pec_tile,bench_macs_per_cycle,24
pec_tile,bench_pes_per_cluster,3
pec_tile,cell_area_um2,2025.5
pec_tile,core_area_um2,74911.3
pec_tile,die_area_um2,76099
pec_tile,excepted_endpoints,0
pec_tile,exceptions,2
pec_tile,hold_slack_ns,0.008708
pec_tile,macs_per_cycle_over_peak,0
pec_tile,period_ns,0.943
pec_tile,power_mw,94.7223
pec_tile,setup_slack_ns,0.086943
pec_tile,synth_cells,9299
pec_tile,timed_endpoints,13533
pec_tile,wire_length_um,216175
pec_tile_1200,bench_macs_per_cycle,24
pec_tile_1200,bench_pes_per_cluster,3
pec_tile_1200,cell_area_um2,2008.74
pec_tile_1200,core_area_um2,74911.3
pec_tile_1200,die_area_um2,76099
pec_tile_1200,excepted_endpoints,0
pec_tile_1200,exceptions,2
pec_tile_1200,hold_slack_ns,0.00856
pec_tile_1200,macs_per_cycle_over_peak,0
pec_tile_1200,period_ns,0.833
pec_tile_1200,power_mw,108.662
pec_tile_1200,setup_slack_ns,0.048894
pec_tile_1200,synth_cells,9629
pec_tile_1200,timed_endpoints,13559
pec_tile_1200,wire_length_um,214980
pec_tile_b1,bench_macs_per_cycle,24
pec_tile_b1,bench_pes_per_cluster,3
pec_tile_b1,cell_area_um2,2025.5
pec_tile_b1,core_area_um2,74911.3
pec_tile_b1,die_area_um2,76099
pec_tile_b1,excepted_endpoints,0
pec_tile_b1,exceptions,2
pec_tile_b1,hold_slack_ns,0.008708
pec_tile_b1,macs_per_cycle_over_peak,0
pec_tile_b1,period_ns,0.943
pec_tile_b1,power_mw,94.7085
pec_tile_b1,setup_slack_ns,0.086943
pec_tile_b1,synth_cells,9224
pec_tile_b1,timed_endpoints,13538
pec_tile_b1,wire_length_um,216422
