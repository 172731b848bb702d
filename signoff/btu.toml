include = "signoff/btu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/btu/1_synth.v"
odb = "build/btu/6_final.odb"
gds = "build/btu/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/btu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btu_shift.sdc"]

[power]
workload = "test=workload"

# scan ports: 40% of the 20 ns shift period outside the block
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

# functional ports keep their functional budgets in shift
[[timing.port]]
name = "snp_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fs_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

# clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, so scan_in and scan_out connect only in the final netlist"
