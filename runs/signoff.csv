name,figure,value
wcb,bench_close_to_axi_cycles,6
wcb,bench_drain_lines_per_cycle,1
wcb,bench_idle_end_ns,2902
wcb,bench_idle_start_ns,2502
wcb,bench_ingress_beats_per_cycle,1
wcb,bench_load_end_ns,2431
wcb,bench_load_start_ns,431
wcb,bench_strict_stream_lines_per_cycle,1
wcb,bench_unaligned_stream_beats_per_cycle,1
wcb,cell_area_um2,9891.35
wcb,core_area_um2,20727.6
wcb,die_area_um2,22211.9
wcb,excepted_endpoints,388
wcb,exceptions,15
wcb,hold_slack_ns,0.004279
wcb,max_delays_ns,1
wcb,period_ns,1
wcb,power_mw,143.592
wcb,setup_slack_ns,0.013974
wcb,synth_cells,48114
wcb,timed_endpoints,54762
wcb,wire_length_um,535608
