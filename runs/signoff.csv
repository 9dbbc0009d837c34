name,figure,value
contrail_pss,bench_egress_beats_per_kcycle,1000
contrail_pss,bench_end_marker_latency_cycles,10
contrail_pss,bench_pass_latency_cycles,8
contrail_pss,cell_area_um2,16597.6
contrail_pss,core_area_um2,60718.1
contrail_pss,die_area_um2,65111.2
contrail_pss,excepted_endpoints,8
contrail_pss,exceptions,6
contrail_pss,hold_slack_ns,0.001309
contrail_pss,max_delays_ns,2.829
contrail_pss,period_ns,0.943
contrail_pss,power_mw,121.656
contrail_pss,setup_slack_ns,0.005404
contrail_pss,synth_cells,73239
contrail_pss,timed_endpoints,105802
contrail_pss,wire_length_um,1.37344e+06
