name,figure,value
yorktona_hme,bench_bin_latency_cycles,6
yorktona_hme,bench_sample_cycles,400
yorktona_hme,bin_latency_spread_cycles,0
yorktona_hme,cell_area_um2,1.2098e+06
yorktona_hme,core_area_um2,3.21661e+06
yorktona_hme,die_area_um2,3.27956e+06
yorktona_hme,excepted_endpoints,6068
yorktona_hme,exceptions,12
yorktona_hme,hold_slack_ns,0.022336
yorktona_hme,max_delays_ns,72.52
yorktona_hme,period_ns,7.52
yorktona_hme,power_mw,29.518
yorktona_hme,setup_slack_ns,0.573696
yorktona_hme,synth_cells,53374
yorktona_hme,timed_endpoints,44306
yorktona_hme,wire_length_um,3.88073e+06
