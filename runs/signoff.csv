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
wcb,cell_area_um2,9917.97
wcb,core_area_um2,20727.6
wcb,die_area_um2,22211.9
wcb,excepted_endpoints,388
wcb,exceptions,15
wcb,hold_slack_ns,0.003966
wcb,max_delays_ns,1
wcb,period_ns,1
wcb,power_mw,143.515
wcb,setup_slack_ns,0.013944
wcb,synth_cells,48114
wcb,timed_endpoints,54762
wcb,wire_length_um,534373
wcb_eco1,bench_close_to_axi_cycles,6
wcb_eco1,bench_drain_lines_per_cycle,1
wcb_eco1,bench_early_close_cycles,7
wcb_eco1,bench_idle_end_ns,2902
wcb_eco1,bench_idle_start_ns,2502
wcb_eco1,bench_ingress_beats_per_cycle,1
wcb_eco1,bench_load_end_ns,2431
wcb_eco1,bench_load_start_ns,431
wcb_eco1,bench_strict_stream_lines_per_cycle,1
wcb_eco1,bench_unaligned_stream_beats_per_cycle,1
wcb_eco1,cell_area_um2,9933.34
wcb_eco1,core_area_um2,20727.6
wcb_eco1,die_area_um2,22211.9
wcb_eco1,excepted_endpoints,388
wcb_eco1,exceptions,15
wcb_eco1,hold_slack_ns,0.004422
wcb_eco1,max_delays_ns,1
wcb_eco1,period_ns,1
wcb_eco1,power_mw,143.53
wcb_eco1,setup_slack_ns,0.013214
wcb_eco1,synth_cells,48226
wcb_eco1,timed_endpoints,54762
wcb_eco1,wire_length_um,537814
wcb_eco2,bench_close_to_axi_cycles,6
wcb_eco2,bench_drain_lines_per_cycle,1
wcb_eco2,bench_early_close_cycles,7
wcb_eco2,bench_idle_end_ns,2902
wcb_eco2,bench_idle_start_ns,2502
wcb_eco2,bench_ingress_beats_per_cycle,1
wcb_eco2,bench_load_end_ns,2431
wcb_eco2,bench_load_start_ns,431
wcb_eco2,bench_strict_stream_lines_per_cycle,1
wcb_eco2,bench_unaligned_stream_beats_per_cycle,1
wcb_eco2,cell_area_um2,9936.77
wcb_eco2,core_area_um2,20727.6
wcb_eco2,die_area_um2,22211.9
wcb_eco2,excepted_endpoints,392
wcb_eco2,exceptions,15
wcb_eco2,hold_slack_ns,0.004094
wcb_eco2,max_delays_ns,1
wcb_eco2,period_ns,1
wcb_eco2,power_mw,143.533
wcb_eco2,setup_slack_ns,0.013396
wcb_eco2,synth_cells,48421
wcb_eco2,timed_endpoints,54773
wcb_eco2,wire_length_um,538311
