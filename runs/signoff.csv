name,figure,value
btu,bench_cycles,5613
btu,bench_packer_words_per_cycle,0.9979
btu,cell_area_um2,1.01523e+06
btu,core_area_um2,3.71049e+06
btu,die_area_um2,3.71049e+06
btu,excepted_endpoints,6718
btu,exceptions,18
btu,hold_slack_ns,0.059053
btu,max_delays_ns,36.695
btu,period_ns,8.695
btu,power_mw,54.3473
btu,setup_slack_ns,0.267839
btu,synth_cells,35498
btu,timed_endpoints,44343
btu,wire_length_um,4.37959e+06
btu_eco,bench_cycles,5613
btu_eco,bench_packer_words_per_cycle,0.9979
btu_eco,cell_area_um2,1.01716e+06
btu_eco,core_area_um2,3.71049e+06
btu_eco,die_area_um2,3.71049e+06
btu_eco,excepted_endpoints,6738
btu_eco,exceptions,18
btu_eco,hold_slack_ns,0.059118
btu_eco,max_delays_ns,36.695
btu_eco,period_ns,8.695
btu_eco,power_mw,54.3878
btu_eco,setup_slack_ns,0.169452
btu_eco,synth_cells,35705
btu_eco,timed_endpoints,44395
btu_eco,wire_length_um,4.40983e+06
