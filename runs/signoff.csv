name,figure,value
mru,bench_contention_max_wait,267
mru,bench_cycles,32853
mru,cell_area_um2,627719
mru,core_area_um2,3.06572e+06
mru,die_area_um2,3.17542e+06
mru,excepted_endpoints,2702
mru,exceptions,16
mru,hold_slack_ns,0.041077
mru,max_delays_ns,10
mru,period_ns,10
mru,power_mw,20.7976
mru,setup_slack_ns,1.29886
mru,synth_cells,29323
mru,timed_endpoints,25308
mru,wire_length_um,3.15588e+06
mru125,bench_contention_max_wait,5
mru125,bench_cycles,32839
mru125,cell_area_um2,624614
mru125,core_area_um2,3.06572e+06
mru125,die_area_um2,3.17542e+06
mru125,excepted_endpoints,2718
mru125,exceptions,16
mru125,hold_slack_ns,0.057975
mru125,max_delays_ns,8
mru125,period_ns,8
mru125,power_mw,25.5216
mru125,setup_slack_ns,0.161378
mru125,synth_cells,28831
mru125,timed_endpoints,25356
mru125,wire_length_um,3.08781e+06
mru_compact,bench_contention_max_wait,5
mru_compact,bench_cycles,32839
mru_compact,cell_area_um2,614073
mru_compact,core_area_um2,2.28249e+06
mru_compact,die_area_um2,2.37817e+06
mru_compact,excepted_endpoints,2718
mru_compact,exceptions,16
mru_compact,hold_slack_ns,0.071936
mru_compact,max_delays_ns,10
mru_compact,period_ns,10
mru_compact,power_mw,20.4043
mru_compact,setup_slack_ns,1.27813
mru_compact,synth_cells,28849
mru_compact,timed_endpoints,25356
mru_compact,wire_length_um,2.85945e+06
mru_eco,bench_contention_max_wait,5
mru_eco,bench_cycles,32839
mru_eco,cell_area_um2,627719
mru_eco,cells_added_moved,0
mru_eco,core_area_um2,3.06572e+06
mru_eco,die_area_um2,3.17542e+06
mru_eco,excepted_endpoints,2718
mru_eco,exceptions,16
mru_eco,hold_slack_ns,0.041289
mru_eco,max_delays_ns,10
mru_eco,period_ns,10
mru_eco,power_mw,20.8387
mru_eco,setup_slack_ns,0.134945
mru_eco,synth_cells,28709
mru_eco,timed_endpoints,25356
mru_eco,wire_length_um,3.18997e+06
