name,figure,value
crowbar_rsq,bench_cycles,85141
crowbar_rsq,bench_full_load_drops,0
crowbar_rsq,bench_full_load_throughput_pct,100
crowbar_rsq,bench_ready_stop_words,2
crowbar_rsq,bench_release_latency_max,6
crowbar_rsq,cell_area_um2,829618
crowbar_rsq,core_area_um2,4.27496e+06
crowbar_rsq,die_area_um2,8.57388e+06
crowbar_rsq,excepted_endpoints,1444
crowbar_rsq,exceptions,15
crowbar_rsq,hold_slack_ns,-1.41646
crowbar_rsq,max_delays_ns,18
crowbar_rsq,period_ns,10
crowbar_rsq,power_mw,79.7144
crowbar_rsq,setup_slack_ns,-2.38201
crowbar_rsq,synth_cells,39207
crowbar_rsq,timed_endpoints,36584
crowbar_rsq,wire_length_um,4.36305e+06
