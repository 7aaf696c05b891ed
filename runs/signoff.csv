name,figure,value
mru,bench_contention_max_wait,267
mru,bench_cycles,32853
mru,cell_area_um2,626117
mru,core_area_um2,3.06572e+06
mru,die_area_um2,3.17542e+06
mru,excepted_endpoints,2814
mru,exceptions,16
mru,hold_slack_ns,0.082368
mru,max_delays_ns,10
mru,period_ns,10
mru,power_mw,20.9428
mru,setup_slack_ns,1.3559
mru,synth_cells,28561
mru,timed_endpoints,25337
mru,wire_length_um,3.26909e+06
mru125,bench_contention_max_wait,5
mru125,bench_cycles,32839
mru125,cell_area_um2,627821
mru125,core_area_um2,3.06572e+06
mru125,die_area_um2,3.17542e+06
mru125,excepted_endpoints,2838
mru125,exceptions,16
mru125,hold_slack_ns,0.056218
mru125,max_delays_ns,8
mru125,period_ns,8
mru125,power_mw,26.0285
mru125,setup_slack_ns,0.085302
mru125,synth_cells,28850
mru125,timed_endpoints,25379
mru125,wire_length_um,3.08734e+06
mru_compact,bench_contention_max_wait,5
mru_compact,bench_cycles,32839
mru_compact,cell_area_um2,618395
mru_compact,core_area_um2,2.28249e+06
mru_compact,die_area_um2,2.37817e+06
mru_compact,excepted_endpoints,2822
mru_compact,exceptions,16
mru_compact,hold_slack_ns,0.041204
mru_compact,max_delays_ns,10
mru_compact,period_ns,10
mru_compact,power_mw,20.146
mru_compact,setup_slack_ns,1.31081
mru_compact,synth_cells,28783
mru_compact,timed_endpoints,25363
mru_compact,wire_length_um,2.82601e+06
mru_eco,bench_contention_max_wait,5
mru_eco,bench_cycles,32839
mru_eco,cell_area_um2,626117
mru_eco,cells_added_moved,0
mru_eco,core_area_um2,3.06572e+06
mru_eco,die_area_um2,3.17542e+06
mru_eco,excepted_endpoints,2830
mru_eco,exceptions,16
mru_eco,hold_slack_ns,0.082114
mru_eco,max_delays_ns,10
mru_eco,period_ns,10
mru_eco,power_mw,21.0027
mru_eco,setup_slack_ns,0.028368
mru_eco,synth_cells,28760
mru_eco,timed_endpoints,25385
mru_eco,wire_length_um,3.30293e+06
