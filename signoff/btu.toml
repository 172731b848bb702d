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

# clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config.config_ack_reg", "u_config.config_wanted_reg", "u_config.flush_ack_reg", "u_config.status_ack_reg", "u_frame_out.buffer_reading[*]_reg", "u_frame_out.buffer_sent[*]_reg", "u_packer.buffer_full[*]_reg", "u_regs.config_request_reg", "u_regs.flush_request_reg", "u_regs.status_request_reg"]
reason = "levels of the four-phase configuration, flush, status and buffer handshakes, each through btu_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_reset_sync_core.u_sync.first_stage_reg", "u_reset_sync_core.release_stage[*]_reg"]
reason = "asserted asynchronously, released through the clk_core reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_mac_n"]
to = ["u_reset_sync_mac.u_sync.first_stage_reg", "u_reset_sync_mac.release_stage[*]_reg"]
reason = "asserted asynchronously, released through the clk_mac reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_reg_n"]
to = ["u_reset_sync_reg.release_stage[*]_reg"]
reason = "asserted asynchronously, released through the clk_reg reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_reg_n"]
to = ["u_reset_sync_block.release_stage[*]_reg"]
reason = "the block reset, rst_core_n and rst_reg_n low together, asserted asynchronously and released through its clk_core reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_frame_count[*]_reg", "u_config.status_drop_count[*]_reg"]
to = ["u_regs.frame_count[*]_reg", "u_regs.drop_count[*]_reg"]
reason = "status snapshot held by the core while the status handshake is acknowledged; the register side loads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_packer.buffer_length_0[*]_reg", "u_packer.buffer_length_1[*]_reg", "u_packer.buffer_sequence_0[*]_reg", "u_packer.buffer_sequence_1[*]_reg"]
to = ["u_frame_out.remaining[*]_reg", "u_frame_out.buffer_reading[*]_reg", "u_frame_out.current_reg"]
reason = "frame length and sequence bits held while the buffer's full level is high; the output samples them on the synchronized full level"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_trace_enable_reg", "u_regs.hold_time_interval[*]_reg", "u_regs.hold_response_enable[*]_reg", "u_regs.hold_payload_limit[*]_reg", "u_regs.hold_mac_source[*]_reg", "u_regs.hold_mac_destination[*]_reg", "u_regs.hold_filter_limit[*]_reg", "u_regs.hold_filter_enable[*]_reg", "u_regs.hold_filter_base[*]_reg", "u_regs.hold_ethertype[*]_reg", "u_regs.hold_channel_enable[*]_reg"]
reason = "settings held in the register side's holding flops during a configuration transfer; the core loads every copy on the synchronized request"
