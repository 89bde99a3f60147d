name,figure,value
media_slice,bench_credit_loop_cycles,10
media_slice,bench_issue_interval_cycles,2.33
media_slice,bench_sustained_lines_per_cycle,0.045
media_slice,bench_workload_end_ns,20132.2
media_slice,bench_workload_start_ns,5605.1
media_slice,cell_area_um2,6464.95
media_slice,core_area_um2,16296
media_slice,die_area_um2,16365.1
media_slice,excepted_endpoints,5310
media_slice,exceptions,20
media_slice,hold_slack_ns,0.004113
media_slice,max_delays_ns,2.191
media_slice,period_ns,0.941
media_slice,power_mw,45.8595
media_slice,setup_slack_ns,0.022513
media_slice,synth_cells,26314
media_slice,timed_endpoints,42993
media_slice,wire_length_um,293966
