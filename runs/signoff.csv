name,figure,value
btu,hold_slack_ns,-0.081459
btu,period_ns,8.695
btu,power_mw,59.407
btu,setup_slack_ns,-3.59975
btu,synth_cells,36448
