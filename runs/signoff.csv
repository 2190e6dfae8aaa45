name,figure,value
mqe_slice,bench_ack_latency_cycles,14
mqe_slice,bench_entry_latency_cycles,14
mqe_slice,bench_ingest_gbps,139.998
mqe_slice,cell_area_um2,3095.55
mqe_slice,core_area_um2,18646.4
mqe_slice,die_area_um2,19873.4
mqe_slice,excepted_endpoints,1604
mqe_slice,exceptions,6
mqe_slice,hold_slack_ns,0.008202
mqe_slice,max_delays_ns,10.9143
mqe_slice,period_ns,0.914286
mqe_slice,power_mw,37.7171
mqe_slice,setup_slack_ns,0.017435
mqe_slice,synth_cells,16668
mqe_slice,timed_endpoints,17463
mqe_slice,wire_length_um,179211
mqe_top,bench_ack_latency_cycles,14
mqe_top,bench_entry_latency_cycles,14
mqe_top,bench_ingest_gbps,139.998
mqe_top,cell_area_um2,4843.78
mqe_top,core_area_um2,131794
mqe_top,die_area_um2,131794
mqe_top,excepted_endpoints,2376
mqe_top,exceptions,6
mqe_top,hold_slack_ns,0.010062
mqe_top,max_delays_ns,10.9143
mqe_top,period_ns,0.914286
mqe_top,power_mw,173.925
mqe_top,setup_slack_ns,0.018648
mqe_top,synth_cells,25934
mqe_top,timed_endpoints,25170
mqe_top,wire_length_um,395366
