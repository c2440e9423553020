name,figure,value
nilgiri_itic,bench_window_cycles,13709
nilgiri_itic,cell_area_um2,14952.2
nilgiri_itic,core_area_um2,41673.1
nilgiri_itic,die_area_um2,43492.7
nilgiri_itic,excepted_endpoints,0
nilgiri_itic,exceptions,2
nilgiri_itic,hold_slack_ns,0.003071
nilgiri_itic,period_ns,1
nilgiri_itic,power_mw,81.1255
nilgiri_itic,setup_slack_ns,0.017013
nilgiri_itic,synth_cells,97739
nilgiri_itic,timed_endpoints,61950
nilgiri_itic,wire_length_um,627292
