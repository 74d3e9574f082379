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
