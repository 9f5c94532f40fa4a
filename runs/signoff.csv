name,figure,value
gorlitz_sab,bench_combiner_latency_cycles,6
gorlitz_sab,bench_combiner_rsp_per_kcycle,1000
gorlitz_sab,cell_area_um2,8545.63
gorlitz_sab,core_area_um2,30071
gorlitz_sab,die_area_um2,31629.3
gorlitz_sab,excepted_endpoints,442
gorlitz_sab,exceptions,37
gorlitz_sab,hold_slack_ns,0.005079
gorlitz_sab,max_delays_ns,12.176
gorlitz_sab,period_ns,1.176
gorlitz_sab,power_mw,168.371
gorlitz_sab,setup_slack_ns,0.03461
gorlitz_sab,synth_cells,54501
gorlitz_sab,timed_endpoints,47996
gorlitz_sab,wire_length_um,685994
