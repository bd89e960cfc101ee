name,figure,value
crowbar_rsq,bench_cycles,85141
crowbar_rsq,bench_full_load_drops,0
crowbar_rsq,bench_full_load_throughput_pct,100
crowbar_rsq,bench_ready_stop_words,2
crowbar_rsq,bench_release_latency_max,6
crowbar_rsq,cell_area_um2,845835
crowbar_rsq,core_area_um2,4.35282e+06
crowbar_rsq,die_area_um2,8.4334e+06
crowbar_rsq,excepted_endpoints,1422
crowbar_rsq,exceptions,16
crowbar_rsq,hold_slack_ns,0.073037
crowbar_rsq,max_delays_ns,58
crowbar_rsq,period_ns,10
crowbar_rsq,power_mw,89.1383
crowbar_rsq,setup_slack_ns,0.324058
crowbar_rsq,synth_cells,40048
crowbar_rsq,timed_endpoints,39963
crowbar_rsq,wire_length_um,3.8563e+06
