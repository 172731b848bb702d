name,figure,value
btu,bench_cycles,5613
btu,bench_packer_words_per_cycle,0.9979
btu,cell_area_um2,1.03664e+06
btu,core_area_um2,3.71049e+06
btu,die_area_um2,3.71049e+06
btu,excepted_endpoints,6704
btu,exceptions,18
btu,hold_slack_ns,0.015231
btu,max_delays_ns,36.695
btu,period_ns,8.695
btu,power_mw,55.2421
btu,setup_slack_ns,0.221481
btu,synth_cells,35554
btu,timed_endpoints,44472
btu,wire_length_um,4.61538e+06
btu_eco,bench_cycles,5613
btu_eco,bench_packer_words_per_cycle,0.9979
btu_eco,cell_area_um2,1.04061e+06
btu_eco,core_area_um2,3.71049e+06
btu_eco,die_area_um2,3.71049e+06
btu_eco,excepted_endpoints,6728
btu_eco,exceptions,18
btu_eco,hold_slack_ns,0.011767
btu_eco,max_delays_ns,36.695
btu_eco,period_ns,8.695
btu_eco,power_mw,55.3244
btu_eco,setup_slack_ns,0.050641
btu_eco,synth_cells,35708
btu_eco,timed_endpoints,44526
btu_eco,wire_length_um,4.69231e+06
