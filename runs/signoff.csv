name,figure,value
mqe_slice,bench_ack_latency_cycles,14
mqe_slice,bench_entry_latency_cycles,14
mqe_slice,bench_ingest_gbps,140.123
mqe_slice,cell_area_um2,3095.77
mqe_slice,core_area_um2,18646.4
mqe_slice,die_area_um2,19873.4
mqe_slice,excepted_endpoints,1604
mqe_slice,exceptions,5
mqe_slice,hold_slack_ns,0.006198
mqe_slice,max_delays_ns,10.9143
mqe_slice,period_ns,0.914286
mqe_slice,power_mw,37.6901
mqe_slice,setup_slack_ns,0.022414
mqe_slice,synth_cells,16854
mqe_slice,timed_endpoints,17406
mqe_slice,wire_length_um,180100
