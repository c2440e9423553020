name,figure,value
nilgiri_itic,bench_window_cycles,13709
nilgiri_itic,cell_area_um2,15002.6
nilgiri_itic,core_area_um2,41673.1
nilgiri_itic,die_area_um2,43492.7
nilgiri_itic,excepted_endpoints,0
nilgiri_itic,exceptions,2
nilgiri_itic,hold_slack_ns,0.004091
nilgiri_itic,period_ns,1
nilgiri_itic,power_mw,81.3308
nilgiri_itic,setup_slack_ns,0.010365
nilgiri_itic,synth_cells,97739
nilgiri_itic,timed_endpoints,61950
nilgiri_itic,wire_length_um,628246
