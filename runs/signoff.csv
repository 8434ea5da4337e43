name,figure,value
iecc,bench_address_latency_cycles,6
iecc,bench_full_end_ns,529606
iecc,bench_full_start_ns,499581
iecc,bench_hit_read_beats_per_cycle,1
iecc,bench_hit_write_beats_per_cycle,1
iecc,bench_idle_end_ns,811831
iecc,bench_idle_start_ns,808831
iecc,bench_read_latency_cycles,4
iecc,bench_reg_access_cycles,9
iecc,bench_short_read_beats_per_cycle,0.39
iecc,bench_short_write_beats_per_cycle,0.049167
iecc,bench_stream_read_beats_per_cycle,0.888889
iecc,bench_stream_write_beats_per_cycle,0.888889
iecc,cell_area_um2,1.65516e+06
iecc,core_area_um2,6.71572e+06
iecc,die_area_um2,6.82805e+06
iecc,excepted_endpoints,358
iecc,exceptions,14
iecc,hold_slack_ns,0.079302
iecc,max_delays_ns,12.5
iecc,period_ns,12.5
iecc,power_mw,221.4
iecc,setup_slack_ns,0.195072
iecc,synth_cells,77635
iecc,timed_endpoints,148542
iecc,wire_length_um,8.88091e+06
iecc-eco,bench_address_latency_cycles,6
iecc-eco,bench_full_end_ns,529606
iecc-eco,bench_full_start_ns,499581
iecc-eco,bench_hit_read_beats_per_cycle,1
iecc-eco,bench_hit_write_beats_per_cycle,1
iecc-eco,bench_idle_end_ns,811831
iecc-eco,bench_idle_start_ns,808831
iecc-eco,bench_read_latency_cycles,4
iecc-eco,bench_reg_access_cycles,9
iecc-eco,bench_short_read_beats_per_cycle,0.39
iecc-eco,bench_short_write_beats_per_cycle,0.049167
iecc-eco,bench_stream_read_beats_per_cycle,0.888889
iecc-eco,bench_stream_write_beats_per_cycle,0.888889
iecc-eco,cell_area_um2,1.6242e+06
iecc-eco,core_area_um2,6.71572e+06
iecc-eco,die_area_um2,6.82805e+06
iecc-eco,excepted_endpoints,358
iecc-eco,exceptions,14
iecc-eco,hold_slack_ns,0.097628
iecc-eco,max_delays_ns,12.5
iecc-eco,period_ns,12.5
iecc-eco,power_mw,225.66
iecc-eco,setup_slack_ns,0.386883
iecc-eco,synth_cells,74361
iecc-eco,timed_endpoints,146120
iecc-eco,wire_length_um,8.65389e+06
iecc-trunk,bench_address_latency_cycles,6
iecc-trunk,bench_full_end_ns,529606
iecc-trunk,bench_full_start_ns,499581
iecc-trunk,bench_hit_read_beats_per_cycle,1
iecc-trunk,bench_hit_write_beats_per_cycle,1
iecc-trunk,bench_idle_end_ns,811831
iecc-trunk,bench_idle_start_ns,808831
iecc-trunk,bench_read_latency_cycles,4
iecc-trunk,bench_reg_access_cycles,9
iecc-trunk,bench_short_read_beats_per_cycle,0.39
iecc-trunk,bench_short_write_beats_per_cycle,0.049167
iecc-trunk,bench_stream_read_beats_per_cycle,0.888889
iecc-trunk,bench_stream_write_beats_per_cycle,0.888889
iecc-trunk,cell_area_um2,1.6242e+06
iecc-trunk,core_area_um2,6.71572e+06
iecc-trunk,die_area_um2,6.82805e+06
iecc-trunk,excepted_endpoints,358
iecc-trunk,exceptions,14
iecc-trunk,hold_slack_ns,0.097628
iecc-trunk,max_delays_ns,12.5
iecc-trunk,period_ns,12.5
iecc-trunk,power_mw,225.673
iecc-trunk,setup_slack_ns,0.386706
iecc-trunk,synth_cells,74361
iecc-trunk,timed_endpoints,146120
iecc-trunk,wire_length_um,8.65389e+06
