name,figure,value
btu,bench_cycles,5613
btu,bench_packer_words_per_cycle,0.9979
btu,cell_area_um2,1.08321e+06
btu,core_area_um2,3.71049e+06
btu,die_area_um2,3.71049e+06
btu,excepted_endpoints,6710
btu,exceptions,18
btu,hold_slack_ns,0.020175
btu,max_delays_ns,36.695
btu,period_ns,8.695
btu,power_mw,61.5788
btu,setup_slack_ns,-1.07594
btu,synth_cells,35779
btu,timed_endpoints,44339
btu,wire_length_um,4.48478e+06
