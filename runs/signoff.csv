name,figure,value
pec_cluster,bench_macs_per_cycle,24
pec_cluster,bench_pes_per_cluster,3
pec_cluster,cell_area_um2,5043.46
pec_cluster,core_area_um2,8866.04
pec_cluster,die_area_um2,11634.8
pec_cluster,excepted_endpoints,0
pec_cluster,exceptions,2
pec_cluster,hold_slack_ns,0.016638
pec_cluster,period_ns,0.943
pec_cluster,power_mw,17.7318
pec_cluster,setup_slack_ns,0.027063
pec_cluster,synth_cells,23097
pec_cluster,timed_endpoints,36427
pec_cluster,wire_length_um,173330
pec_router,bench_macs_per_cycle,24
pec_router,bench_pes_per_cluster,3
pec_router,cell_area_um2,3898.94
pec_router,core_area_um2,10694.5
pec_router,die_area_um2,10939.2
pec_router,excepted_endpoints,0
pec_router,exceptions,2
pec_router,hold_slack_ns,0.015975
pec_router,period_ns,0.943
pec_router,power_mw,19.9852
pec_router,setup_slack_ns,0.023577
pec_router,synth_cells,14770
pec_router,timed_endpoints,33309
pec_router,wire_length_um,215833
