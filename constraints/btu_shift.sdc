# clocks
create_clock -name clk_core -period 20.0 [get_ports clk_core]
create_clock -name clk_mac -period 20.0 [get_ports clk_mac]
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.600 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# scan shift holds every flop on its scan input and every clock gate open
set_case_analysis 1 [get_ports scan_en]
# test_mode hands each reset straight from its port to the flops
set_case_analysis 1 [get_ports test_mode]

source constraints/btu_interfaces.sdc
