name,figure,value
media_slice,bench_credit_loop_cycles,10
media_slice,bench_issue_interval_cycles,2.33
media_slice,bench_sustained_end_ns,13951.7
media_slice,bench_sustained_lines_per_cycle,0.098
media_slice,bench_sustained_start_ns,6622.3
media_slice,cell_area_um2,6078.23
media_slice,core_area_um2,16296
media_slice,die_area_um2,16365.1
media_slice,excepted_endpoints,5134
media_slice,exceptions,18
media_slice,hold_slack_ns,0.010127
media_slice,max_delays_ns,4.691
media_slice,period_ns,0.941
media_slice,power_mw,46.2927
media_slice,setup_slack_ns,0.010716
media_slice,synth_cells,26234
media_slice,timed_endpoints,43005
media_slice,wire_length_um,275414
media_slice-final,bench_credit_loop_cycles,10
media_slice-final,bench_issue_interval_cycles,2.33
media_slice-final,bench_sustained_end_ns,13818.1
media_slice-final,bench_sustained_lines_per_cycle,0.101
media_slice-final,bench_sustained_start_ns,6351.3
media_slice-final,cell_area_um2,6728.55
media_slice-final,core_area_um2,16296
media_slice-final,die_area_um2,16365.1
media_slice-final,excepted_endpoints,5830
media_slice-final,exceptions,18
media_slice-final,hold_slack_ns,0.011945
media_slice-final,max_delays_ns,4.691
media_slice-final,period_ns,0.941
media_slice-final,power_mw,47.3302
media_slice-final,setup_slack_ns,0.003602
media_slice-final,synth_cells,28438
media_slice-final,timed_endpoints,45435
media_slice-final,wire_length_um,320201
media_top,bench_cycles,7726
media_top,bench_host_lines_per_cycle,0.25
media_top,bench_host_lines_per_cycle_with_misses,0.12
media_top,bench_sustained_end_ns,6826.3
media_top,bench_sustained_lines_per_cycle,0.497
media_top,bench_sustained_start_ns,5007.4
media_top,bench_table_hit_read_latency_cycles,9
media_top,bench_write_burst_interval_cycles,4
media_top,cell_area_um2,3425.25
media_top,core_area_um2,174774
media_top,die_area_um2,174774
media_top,excepted_endpoints,460
media_top,exceptions,10
media_top,hold_slack_ns,0.009787
media_top,max_delays_ns,4.691
media_top,period_ns,0.941
media_top,power_mw,384.211
media_top,setup_slack_ns,0.026983
media_top,synth_cells,9885
media_top,timed_endpoints,26925
media_top,wire_length_um,595076
media_top-final,bench_cycles,7868
media_top-final,bench_host_lines_per_cycle,0.238
media_top-final,bench_host_lines_per_cycle_with_misses,0.134
media_top-final,bench_sustained_end_ns,6959
media_top-final,bench_sustained_lines_per_cycle,0.503
media_top-final,bench_sustained_start_ns,5161.7
media_top-final,bench_table_hit_read_latency_cycles,13
media_top-final,bench_write_burst_interval_cycles,4
media_top-final,cell_area_um2,3471.54
media_top-final,core_area_um2,174774
media_top-final,die_area_um2,174774
media_top-final,excepted_endpoints,460
media_top-final,exceptions,10
media_top-final,hold_slack_ns,0.011848
media_top-final,max_delays_ns,4.691
media_top-final,period_ns,0.941
media_top-final,power_mw,392.744
media_top-final,setup_slack_ns,0.021279
media_top-final,synth_cells,9885
media_top-final,timed_endpoints,26925
media_top-final,wire_length_um,595855
