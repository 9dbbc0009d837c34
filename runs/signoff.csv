name,figure,value
contrail_pss,bench_egress_beats_per_kcycle,911
contrail_pss,bench_end_marker_latency_cycles,10
contrail_pss,bench_pass_latency_cycles,8
contrail_pss,cell_area_um2,16714.1
contrail_pss,core_area_um2,60844.1
contrail_pss,die_area_um2,65241
contrail_pss,excepted_endpoints,8
contrail_pss,exceptions,6
contrail_pss,hold_slack_ns,0.000166
contrail_pss,max_delays_ns,2.829
contrail_pss,period_ns,0.943
contrail_pss,power_mw,119.039
contrail_pss,setup_slack_ns,0.005047
contrail_pss,synth_cells,74488
contrail_pss,timed_endpoints,105870
contrail_pss,wire_length_um,1.37419e+06
