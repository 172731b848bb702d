if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set core_period [get_property [get_clocks clk_core] period]
set mac_period [get_property [get_clocks clk_mac] period]
set reg_period [get_property [get_clocks clk_reg] period]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# clock crossings
# Every crossing is a two-flop synchronizer or data held stable behind a
# four-phase handshake, so the clocks are never timed against each other.
# Each path is bounded by one period of its destination clock instead,
# because held data must settle before the synchronized request that
# qualifies it can arrive, which takes at least one destination period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# held data and levels crossing at their destination period, no hold relation
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# status snapshot and acknowledge levels, bounded by one clk_reg period
set_max_delay $reg_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# asynchronous crossing, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
# buffer full level and held frame length, bounded by one clk_mac period
set_max_delay $mac_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mac]
# asynchronous crossing, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mac]
# reading and sent levels, bounded by one clk_core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_mac] -to [get_clocks clk_core]
# asynchronous crossing, no hold relation
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks clk_core]

# resets
# Each reset asserts asynchronously and is released through its own
# synchronizer, so the port has no clock. Bound it by one period of its
# domain to keep the release within the cycle that the synchronizer allows.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# asynchronous reset port, no hold relation
set_false_path -hold -from [get_ports rst_core_n]
# asynchronous reset of the clk_mac domain, bounded by its period
set_max_delay $mac_period -ignore_clock_latency -from [get_ports rst_mac_n]
# asynchronous reset port, no hold relation
set_false_path -hold -from [get_ports rst_mac_n]
# asynchronous reset of the clk_reg domain, bounded by its period
set_max_delay $reg_period -ignore_clock_latency -from [get_ports rst_reg_n]
# asynchronous reset port, no hold relation
set_false_path -hold -from [get_ports rst_reg_n]

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set mac_edge [at_mean_arrival clk_mac]
set reg_edge [at_mean_arrival clk_reg]

# snoop ports
set_input_delay {*}$core_edge -max 4.3 [get_ports snp_*]
set_input_delay {*}$core_edge -min 0.0 [get_ports snp_*]

# frame stream
set_input_delay {*}$mac_edge -max 3.2 [get_ports fs_tready]
set_input_delay {*}$mac_edge -min 0.0 [get_ports fs_tready]
set_output_delay {*}$mac_edge -max 3.2 [get_ports {fs_tdata[*] fs_tvalid fs_tlast}]
set_output_delay {*}$mac_edge -min 0.0 [get_ports {fs_tdata[*] fs_tvalid fs_tlast}]

# register port
set_input_delay {*}$reg_edge -max 8.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_edge -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_edge -max 8.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_edge -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# scan ports, 40% of the chain clock outside the block each way
foreach {bits edge period} [list {0 1 2 3 4 5} $core_edge $core_period 6 $mac_edge $mac_period 7 $reg_edge $reg_period] {
    foreach bit $bits {
        set_input_delay {*}$edge -max [expr {0.4 * $period}] [get_ports "scan_in\[$bit\]"]
        set_input_delay {*}$edge -min 0.0 [get_ports "scan_in\[$bit\]"]
        set_output_delay {*}$edge -max [expr {0.4 * $period}] [get_ports "scan_out\[$bit\]"]
        set_output_delay {*}$edge -min 0.0 [get_ports "scan_out\[$bit\]"]
    }
}
