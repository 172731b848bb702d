kind = "block"
kit = "ihp-sg13g2"

# twice the planned 30,000 cells
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# functional clocks, setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "clk_mac"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 50 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# snoop inputs, west edge
[[timing.port]]
name = "snp_*"
modes = ["func"]
input_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10

# frame stream, east edge
[[timing.port]]
name = "fs_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

# register port, south edge
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

# packer throughput, frame words per clk_core cycle in the workload run
[[goal]]
figure = "bench_packer_words_per_cycle"
min = 0.99

# outline fixed at RTL freeze, 2196.00 x 1689.66 um (56% utilization, 1.3 to 1)
[[goal]]
figure = "die_area_um2"
max = 3710500
