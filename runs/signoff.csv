name,figure,value
termite_woc,bench_bank_latency_spread_cycles,0
termite_woc,bench_edge_latency_max_cycles,9
termite_woc,bench_in_sectors_per_cycle,2
termite_woc,bench_out_sectors_per_cycle,2
termite_woc,cell_area_um2,20198.6
termite_woc,core_area_um2,63581.1
termite_woc,die_area_um2,64705.4
termite_woc,excepted_endpoints,4
termite_woc,exceptions,4
termite_woc,hold_slack_ns,0.004474
termite_woc,max_delays_ns,1
termite_woc,period_ns,1
termite_woc,power_mw,127.463
termite_woc,setup_slack_ns,0.028765
termite_woc,synth_cells,123345
termite_woc,timed_endpoints,107758
termite_woc,wire_length_um,1.72616e+06
