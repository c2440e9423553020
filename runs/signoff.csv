name,figure,value
nilgiri_itic,bench_back_to_back_windows,1
nilgiri_itic,bench_held_beats,72
nilgiri_itic,bench_idle_accesses,0
nilgiri_itic,bench_idle_longest_cycles,18800
nilgiri_itic,bench_idle_stretches,14
nilgiri_itic,bench_input_beats,3193
nilgiri_itic,bench_input_gap_percent,24.1
nilgiri_itic,bench_input_gaps,1448
nilgiri_itic,bench_output_beats,3190
nilgiri_itic,bench_output_hold_percent,42.9
nilgiri_itic,bench_sample_beats_in,3168
nilgiri_itic,bench_sample_beats_out,3168
nilgiri_itic,bench_samples_lost,0
nilgiri_itic,bench_samples_repeated,0
nilgiri_itic,bench_single_cycle_gaps,795
nilgiri_itic,bench_single_cycle_holds,27
nilgiri_itic,bench_window_cycles,13713
nilgiri_itic,bench_windows,3
nilgiri_itic,cell_area_um2,14815.7
nilgiri_itic,core_area_um2,41673.1
nilgiri_itic,die_area_um2,43492.7
nilgiri_itic,excepted_endpoints,0
nilgiri_itic,exceptions,1
nilgiri_itic,hold_slack_ns,0.012353
nilgiri_itic,period_ns,1
nilgiri_itic,power_mw,79.9924
nilgiri_itic,setup_slack_ns,0.015035
nilgiri_itic,synth_cells,98176
nilgiri_itic,timed_endpoints,76962
nilgiri_itic,wire_length_um,629299
