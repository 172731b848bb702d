# clocks
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name clk_mac -period 8.0 [get_ports clk_mac]
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -setup 0.240 [get_clocks clk_mac]
set_clock_uncertainty -setup 0.600 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.050 [all_clocks]

# functional mode holds the scan muxes, the clock gates' test enables and the reset bypass off
set_case_analysis 0 [get_ports scan_en]
# test_mode selects the reset synchronizers' outputs over the raw reset ports
set_case_analysis 0 [get_ports test_mode]

source constraints/btu_interfaces.sdc
