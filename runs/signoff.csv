name,figure,value
rgr,bench_get_latency_cycles,12
rgr,bench_stream_all_sources_gbps,28.803
rgr,bench_stream_gbps,28.803
rgr,bench_stream_one_source_gbps,28.803
rgr,bench_virus_bank_busy_pct,43.6
rgr,bench_virus_put_stall_pct,0.3
rgr,bench_virus_req_busy_pct,99.7
rgr,bench_virus_rsp_busy_pct,99.8
rgr,bench_virus_window_ns,2888.6
rgr,cell_area_um2,9738.49
rgr,core_area_um2,37362.1
rgr,die_area_um2,39489.6
rgr,excepted_endpoints,13238
rgr,exceptions,13
rgr,hold_slack_ns,0.006698
rgr,max_delays_ns,1.111
rgr,period_ns,1.111
rgr,power_mw,121.803
rgr,setup_slack_ns,0.012382
rgr,standard_cell_power_mw,38.0092
rgr,synth_cells,49745
rgr,timed_endpoints,68138
rgr,wire_length_um,703625
rgr_eco,bench_get_latency_cycles,12
rgr_eco,bench_stream_all_sources_gbps,28.803
rgr_eco,bench_stream_gbps,28.803
rgr_eco,bench_stream_one_source_gbps,28.803
rgr_eco,bench_virus_bank_busy_pct,43.6
rgr_eco,bench_virus_put_stall_pct,0.3
rgr_eco,bench_virus_req_busy_pct,99.7
rgr_eco,bench_virus_rsp_busy_pct,99.8
rgr_eco,bench_virus_window_ns,2888.6
rgr_eco,cell_area_um2,9743.07
rgr_eco,core_area_um2,37362.1
rgr_eco,die_area_um2,39489.6
rgr_eco,excepted_endpoints,13238
rgr_eco,exceptions,13
rgr_eco,hold_slack_ns,0.005205
rgr_eco,max_delays_ns,1.111
rgr_eco,period_ns,1.111
rgr_eco,power_mw,121.744
rgr_eco,setup_slack_ns,0.001399
rgr_eco,standard_cell_power_mw,37.95
rgr_eco,synth_cells,49745
rgr_eco,timed_endpoints,68138
rgr_eco,wire_length_um,701820
