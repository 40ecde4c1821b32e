name,figure,value
tcr_lane,bench_bank_lookups_per_cycle,0.5
tcr_lane,bench_fifo_read_latency_cycles,1
tcr_lane,bench_lookup_to_record_cycles,5
tcr_lane,cell_area_um2,3464.91
tcr_lane,core_area_um2,14042
tcr_lane,die_area_um2,14156.7
tcr_lane,excepted_endpoints,0
tcr_lane,exceptions,2
tcr_lane,hold_slack_ns,0.006866
tcr_lane,period_ns,1.25
tcr_lane,power_mw,42.8037
tcr_lane,setup_slack_ns,0.189135
tcr_lane,synth_cells,22454
tcr_lane,timed_endpoints,18212
tcr_lane,wire_length_um,143932
tcr_top,bench_lookup_latency_cycles,6
tcr_top,bench_merge_per_cycle,1
tcr_top,bench_power_from_ns,1041
tcr_top,bench_power_to_ns,8866
tcr_top,cell_area_um2,8951.42
tcr_top,core_area_um2,185831
tcr_top,die_area_um2,188368
tcr_top,excepted_endpoints,579
tcr_top,exceptions,13
tcr_top,hold_slack_ns,0.005145
tcr_top,max_delays_ns,1.25
tcr_top,period_ns,1.25
tcr_top,power_mw,364.051
tcr_top,setup_slack_ns,0.006715
tcr_top,synth_cells,42932
tcr_top,timed_endpoints,52313
tcr_top,wire_length_um,926814
