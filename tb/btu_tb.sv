module btu_tb;

  import btu_tb_pkg::*;

  string test_name;
  int seed;
  real core_period;
  int sure_cycles;
  realtime watchdog_ns;

  logic clk_core;
  logic clk_mac;
  logic clk_reg;
  logic rst_core_n;
  logic rst_mac_n;
  logic rst_reg_n;

  logic fs_tready;
  logic [31:0] fs_tdata;
  logic fs_tvalid;
  logic fs_tlast;

  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic test_mode;
  logic [7:0] scan_out;

  logic lane_valid[LANES];
  logic lane_ready[LANES];
  logic [31:0] lane_address[LANES];
  logic [7:0] lane_length[LANES];
  logic [5:0] lane_id[LANES];
  logic [1:0] lane_resp[LANES];
  logic lane_last[LANES];

  scoreboard sb;

  btu dut (
    .snp_cpu_arvalid(lane_valid[0]),
    .snp_cpu_arready(lane_ready[0]),
    .snp_cpu_araddr(lane_address[0]),
    .snp_cpu_arlen(lane_length[0]),
    .snp_cpu_arid(lane_id[0]),
    .snp_cpu_rvalid(lane_valid[1]),
    .snp_cpu_rready(lane_ready[1]),
    .snp_cpu_rid(lane_id[1]),
    .snp_cpu_rresp(lane_resp[1]),
    .snp_cpu_rlast(lane_last[1]),
    .snp_cpu_awvalid(lane_valid[2]),
    .snp_cpu_awready(lane_ready[2]),
    .snp_cpu_awaddr(lane_address[2]),
    .snp_cpu_awlen(lane_length[2]),
    .snp_cpu_awid(lane_id[2]),
    .snp_cpu_bvalid(lane_valid[3]),
    .snp_cpu_bready(lane_ready[3]),
    .snp_cpu_bid(lane_id[3]),
    .snp_cpu_bresp(lane_resp[3]),
    .snp_dsp_arvalid(lane_valid[4]),
    .snp_dsp_arready(lane_ready[4]),
    .snp_dsp_araddr(lane_address[4]),
    .snp_dsp_arlen(lane_length[4]),
    .snp_dsp_arid(lane_id[4]),
    .snp_dsp_rvalid(lane_valid[5]),
    .snp_dsp_rready(lane_ready[5]),
    .snp_dsp_rid(lane_id[5]),
    .snp_dsp_rresp(lane_resp[5]),
    .snp_dsp_rlast(lane_last[5]),
    .snp_dsp_awvalid(lane_valid[6]),
    .snp_dsp_awready(lane_ready[6]),
    .snp_dsp_awaddr(lane_address[6]),
    .snp_dsp_awlen(lane_length[6]),
    .snp_dsp_awid(lane_id[6]),
    .snp_dsp_bvalid(lane_valid[7]),
    .snp_dsp_bready(lane_ready[7]),
    .snp_dsp_bid(lane_id[7]),
    .snp_dsp_bresp(lane_resp[7]),
    .snp_mot_arvalid(lane_valid[8]),
    .snp_mot_arready(lane_ready[8]),
    .snp_mot_araddr(lane_address[8]),
    .snp_mot_arlen(lane_length[8]),
    .snp_mot_arid(lane_id[8]),
    .snp_mot_rvalid(lane_valid[9]),
    .snp_mot_rready(lane_ready[9]),
    .snp_mot_rid(lane_id[9]),
    .snp_mot_rresp(lane_resp[9]),
    .snp_mot_rlast(lane_last[9]),
    .snp_mot_awvalid(lane_valid[10]),
    .snp_mot_awready(lane_ready[10]),
    .snp_mot_awaddr(lane_address[10]),
    .snp_mot_awlen(lane_length[10]),
    .snp_mot_awid(lane_id[10]),
    .snp_mot_bvalid(lane_valid[11]),
    .snp_mot_bready(lane_ready[11]),
    .snp_mot_bid(lane_id[11]),
    .snp_mot_bresp(lane_resp[11]),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_mac(clk_mac),
    .rst_mac_n(rst_mac_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .fs_tdata(fs_tdata),
    .fs_tvalid(fs_tvalid),
    .fs_tlast(fs_tlast),
    .fs_tready(fs_tready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    core_period = 8.695;
    void'($value$plusargs("period_ns=%f", core_period));
    sure_cycles = int'(2000.0 / core_period) + 4;
    clk_core = 0;
    #1.3;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_mac = 0;
    #0.7;
    forever #4.0 clk_mac = ~clk_mac;
  end

  initial begin
    clk_reg = 0;
    #3.1;
    forever #10.0 clk_reg = ~clk_reg;
  end

  // snoop lanes
  traffic_plan plan;
  beat_t lane_beat[LANES];
  bit lane_loaded[LANES];
  int lane_gap[LANES];
  int lane_stall[LANES];
  bit touch_lanes;

  initial begin
    touch_lanes = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_loaded[lane] = 0;
      lane_valid[lane] = 0;
      lane_ready[lane] = 0;
      lane_address[lane] = '0;
      lane_length[lane] = '0;
      lane_id[lane] = '0;
      lane_resp[lane] = '0;
      lane_last[lane] = 0;
    end
  end

  function automatic void drive_lane(int lane);
    if (!lane_loaded[lane] && plan.waiting(lane) > 0) begin
      lane_beat[lane] = plan.next(lane);
      lane_gap[lane] = lane_beat[lane].gap;
      lane_stall[lane] = lane_beat[lane].stall;
      lane_loaded[lane] = 1;
    end
    if (touch_lanes) begin
      lane_valid[lane] = 1;
      lane_ready[lane] = 1;
      lane_address[lane] = $urandom;
      lane_length[lane] = $urandom_range(3, 0);
      lane_id[lane] = $urandom_range(63, 0);
      lane_resp[lane] = $urandom_range(3, 0);
      lane_last[lane] = $urandom_range(1, 0);
    end else if (lane_loaded[lane] && lane_gap[lane] == 0) begin
      lane_valid[lane] = 1;
      lane_address[lane] = lane_beat[lane].address;
      lane_length[lane] = lane_beat[lane].length;
      lane_id[lane] = lane_beat[lane].id;
      lane_resp[lane] = lane_beat[lane].resp;
      lane_last[lane] = lane_beat[lane].last;
      if (lane_stall[lane] > 0) begin
        lane_ready[lane] = 0;
        lane_stall[lane]--;
      end else begin
        lane_ready[lane] = 1;
        lane_loaded[lane] = 0;
      end
    end else begin
      if (lane_loaded[lane]) lane_gap[lane]--;
      lane_valid[lane] = 0;
      lane_ready[lane] = $urandom_range(1, 0);
    end
  endfunction

  always @(negedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++) drive_lane(lane);
    touch_lanes = 0;
  end

  function automatic bit lanes_idle();
    for (int lane = 0; lane < LANES; lane++)
      if (lane_loaded[lane] || plan.waiting(lane) > 0) return 0;
    return 1;
  endfunction

  function automatic void push_address(int port, bit write, int gap, logic [31:0] address, logic [7:0] length,
                                       logic [5:0] id);
    plan.push_address(port, write, gap, address, length, id);
  endfunction

  function automatic void push_response(int port, bit write, int gap, logic [5:0] id, logic [1:0] resp, bit last);
    plan.push_response(port, write, gap, id, resp, last);
  endfunction

  // capture monitor
  longint core_cycle;
  bit core_in_reset;
  int block_release_edges;
  int outstanding_low[CHANNELS];
  int outstanding_high[CHANNELS];
  bit predict_drops;
  int handshakes;
  settings_t reg_image;

  initial begin
    core_cycle = 0;
    handshakes = 0;
    core_in_reset = 0;
    block_release_edges = 1000;
    predict_drops = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      outstanding_low[c] = 0;
      outstanding_high[c] = 0;
    end
  end

  // The response of a cycle counts before its address. The counts run through a core reset alone,
  // and a handshake in the three cycles after a block reset may or may not be counted, so each
  // count is a range.
  function automatic void count_response(int channel, bit unsure);
    outstanding_low[channel] = (outstanding_low[channel] > 0) ? outstanding_low[channel] - 1 : 0;
    if (!unsure) outstanding_high[channel] = (outstanding_high[channel] > 0) ? outstanding_high[channel] - 1 : 0;
  endfunction

  function automatic int count_address(int channel, bit unsure);
    int quiet;
    quiet = (outstanding_high[channel] == 0) ? 1 : ((outstanding_low[channel] > 0) ? 0 : -1);
    outstanding_high[channel] = (outstanding_high[channel] < 511) ? outstanding_high[channel] + 1 : 511;
    if (!unsure) outstanding_low[channel] = (outstanding_low[channel] < 511) ? outstanding_low[channel] + 1 : 511;
    return quiet;
  endfunction

  function automatic void capture_port(int port, bit unsure, bit tracing);
    trace_event_t e;
    int base;
    bit address_handshake;
    bit response_handshake;
    for (int write = 0; write < 2; write++) begin
      base = port * 4 + (write ? LANE_AW : LANE_AR);
      address_handshake = lane_valid[base] && lane_ready[base];
      response_handshake = lane_valid[base + 1] && lane_ready[base + 1];
      if (response_handshake && (write || lane_last[base + 1])) count_response(2 * port + write, unsure);
      e.cycle = core_cycle;
      e.predict = predict_drops;
      if (address_handshake && !tracing) begin
        void'(count_address(2 * port + write, unsure));
        if (traffic_on) plan.issued[port[1:0]][write].push_back({lane_id[base], lane_length[base]});
      end
      if (address_handshake && tracing) begin
        e.is_address = 1;
        e.address = lane_address[base];
        e.length = lane_length[base];
        e.id = lane_id[base];
        e.resp = 0;
        e.last = 0;
        e.quiet = count_address(2 * port + write, unsure);
        sb.expect_event(2 * port + write, e);
        handshakes++;
        if (traffic_on) plan.issued[port[1:0]][write].push_back({lane_id[base], lane_length[base]});
      end
      if (tracing && response_handshake && (write || lane_last[base + 1] || lane_resp[base + 1] != 0)) begin
        e.is_address = 0;
        e.address = 0;
        e.length = 0;
        e.id = lane_id[base + 1];
        e.resp = lane_resp[base + 1];
        e.last = write ? 1'b1 : lane_last[base + 1];
        e.quiet = -1;
        sb.expect_event(2 * port + write, e);
      end
    end
  endfunction

  // the block reset is rst_core_n and rst_reg_n low together, in test mode rst_core_n alone
  function automatic bit block_reset();
    return !rst_core_n && (!rst_reg_n || test_mode);
  endfunction

  always @(posedge clk_core) begin
    settings_t loaded;
    core_cycle++;
    if (block_reset()) begin
      for (int c = 0; c < CHANNELS; c++) begin
        outstanding_low[c] = 0;
        outstanding_high[c] = 0;
      end
      block_release_edges = 0;
    end else if (block_release_edges < 1000) begin
      block_release_edges++;
    end
    if (!rst_core_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        sb.start_epoch();
        loaded = reg_image;
        loaded.loaded = 0;
        last_reset_state = sb.settings.add(loaded, core_cycle, core_cycle);
      end
    end else if (core_in_reset) begin
      core_in_reset = 0;
      sb.release_epoch(core_cycle, $realtime);
      last_reset_state = sb.settings.add(reg_image, core_cycle + 2, core_cycle + sure_cycles);
    end
    if (!block_reset())
      for (int port = 0; port < PORTS; port++) capture_port(port, block_release_edges <= 3, rst_core_n);
  end

  // frame stream
  int tready_mode;
  int tready_override;
  int tready_count;
  int tready_run;

  initial begin
    fs_tready = 1;
    tready_mode = 0;
    tready_override = 0;
    tready_count = 0;
    tready_run = 0;
  end

  always @(negedge clk_mac) begin
    tready_count++;
    if (tready_override > 0) begin
      fs_tready = 1;
      tready_override--;
    end else begin
      case (tready_mode)
        0: fs_tready = 1;
        1: fs_tready = $urandom_range(1, 0);
        2: fs_tready = (tready_count % 4 == 0);
        3: fs_tready = 0;
        default: begin
          if (tready_run == 0) begin
            fs_tready = ~fs_tready;
            tready_run = $urandom_range(40, 1);
          end
          tready_run--;
        end
      endcase
    end
  end

  logic [31:0] frame_words[$];
  bit frame_open;
  realtime frame_start;
  longint frame_start_cycle;
  bit stall_hold;
  logic [31:0] held_data;
  logic held_last;
  int mac_release_edges;
  bit mac_in_reset;
  bit resend_due;
  int resend_wait;
  bit measuring;
  longint measure_start[$];
  int measure_length[$];
  int cut_frames;
  int frames_started;

  initial begin
    frame_open = 0;
    stall_hold = 0;
    mac_release_edges = 1000;
    mac_in_reset = 0;
    resend_due = 0;
    measuring = 0;
    cut_frames = 0;
    frames_started = 0;
  end

  always @(posedge clk_mac) begin
    if (!rst_mac_n) begin
      if (fs_tvalid !== 1'b0 || fs_tlast !== 1'b0)
        fail("fs_tvalid or fs_tlast high while rst_mac_n is low");
      if (frame_open) begin
        cut_frames++;
        resend_due = rst_core_n;
        frame_open = 0;
        frame_words.delete();
      end
      stall_hold = 0;
      mac_in_reset = 1;
    end else begin
      if (mac_in_reset) begin
        mac_in_reset = 0;
        mac_release_edges = 0;
        resend_wait = 60;
      end
      if (mac_release_edges < 1000) mac_release_edges++;
      if (mac_release_edges <= 2 && fs_tvalid !== 1'b0)
        fail($sformatf("fs_tvalid high at edge %0d after rst_mac_n was released", mac_release_edges));
      if (fs_tvalid !== 1'b0 && fs_tvalid !== 1'b1) fail("fs_tvalid is unknown");
      if (stall_hold && (fs_tvalid !== 1'b1 || fs_tdata !== held_data || fs_tlast !== held_last))
        fail($sformatf("stream word changed while fs_tready was low (0x%08h to 0x%08h)", held_data, fs_tdata));
      if (resend_due) begin
        if (fs_tvalid === 1'b1) resend_due = 0;
        else if (--resend_wait <= 0) begin
          fail("frame cut by rst_mac_n was not sent again within 60 clk_mac cycles");
          resend_due = 0;
        end
      end
      if (fs_tvalid === 1'b1 && !frame_open) begin
        frame_open = 1;
        frame_start = $realtime;
        frame_start_cycle = core_cycle;
        sb.stream_cycle = core_cycle;
        frames_started++;
      end
      if (fs_tvalid === 1'b1 && fs_tready) begin
        frame_words.push_back(fs_tdata);
        if (frame_words.size() > 378) begin
          fail("frame runs past 378 words without fs_tlast");
          frame_words.delete();
        end
        if (fs_tlast) begin
          if (measuring) begin
            measure_start.push_back(frame_start_cycle);
            measure_length.push_back(frame_words.size());
          end
          sb.take_frame(frame_words, frame_start, core_cycle);
          frame_words.delete();
          frame_open = 0;
        end
      end
      stall_hold = fs_tvalid === 1'b1 && !fs_tready;
      held_data = fs_tdata;
      held_last = fs_tlast;
    end
  end

  always @(negedge rst_core_n) resend_due = 0;

  always @(negedge rst_mac_n) begin
    #0.05;
    if (fs_tvalid !== 1'b0 || fs_tlast !== 1'b0) fail("fs_tvalid or fs_tlast still high after rst_mac_n fell");
  end

  always @(negedge rst_reg_n) begin
    #0.05;
    if (reg_ack !== 1'b0) fail("reg_ack still high after rst_reg_n fell");
  end

  // flush windows across resets
  always @(negedge rst_reg_n) if (sb != null) sb.flushes.register_reset();

  always @(negedge rst_core_n) if (sb != null) sb.flushes.core_reset();

  // register port protocol
  int reg_release_edges;
  int reg_release_needed;
  int reg_state;
  int reg_edges;

  localparam int REG_IDLE = 0;
  localparam int REG_WAIT = 1;
  localparam int REG_ACKED = 2;
  localparam int REG_RELEASE = 3;

  initial begin
    reg_release_edges = 1000;
    reg_release_needed = 3;
    reg_state = REG_IDLE;
    reg_edges = 0;
  end

  always @(posedge clk_reg) begin
    logic request;
    logic acknowledge;
    request = reg_req;
    acknowledge = reg_ack;
    if (!rst_reg_n) begin
      // in test mode the reset comes straight from the port, so the first edge samples reg_req
      reg_release_edges = 0;
      reg_release_needed = test_mode ? 1 : 3;
      reg_state = REG_IDLE;
    end else begin
      if (reg_release_edges < 1000) reg_release_edges++;
      reg_edges++;
      case (reg_state)
        REG_WAIT: begin
          if (acknowledge === 1'b1) begin
            if (reg_edges != 3)
              fail($sformatf("reg_ack rose %0d edges after the edge that sampled reg_req, expected 2", reg_edges - 1));
            reg_state = REG_ACKED;
          end else if (reg_edges == 3) begin
            fail("reg_ack did not rise two edges after the edge that sampled reg_req");
          end
        end
        REG_RELEASE: begin
          if (reg_edges == 1 && acknowledge !== 1'b1) fail("reg_ack fell at the edge that sampled reg_req low");
          if (reg_edges == 2) begin
            if (acknowledge !== 1'b0) fail("reg_ack did not fall one edge after reg_req was sampled low");
            reg_state = REG_IDLE;
          end
        end
        REG_ACKED: begin
          if (acknowledge !== 1'b1) fail("reg_ack fell while reg_req was still high");
        end
        default: begin
          if (acknowledge === 1'b1) fail("reg_ack high with no request");
        end
      endcase
      if (reg_state == REG_ACKED && request === 1'b0) begin
        reg_state = REG_RELEASE;
        reg_edges = 0;
      end
      if (reg_state == REG_IDLE && request === 1'b1 && reg_release_edges >= reg_release_needed) begin
        reg_state = REG_WAIT;
        reg_edges = 0;
      end
      if (reg_state == REG_IDLE && reg_release_edges < reg_release_needed && acknowledge === 1'b1)
        fail("reg_ack high during the two edges of the register reset release");
    end
  end

  // register access
  int reg_mode;
  longint last_ack_cycle;
  realtime last_ack_time;
  realtime last_setting_time;
  int flush_requests;
  longint flush_cut;
  int history_depth;
  int last_write_state;
  int last_reset_state;

  initial begin
    last_write_state = -1;
    last_reset_state = -1;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    reg_mode = 2;
    flush_requests = 0;
    history_depth = 0;
    last_setting_time = 0;
  end

  // every access goes through one agent, so the port sees the accesses back to back
  typedef struct {
    bit write;
    logic [7:0] address;
    logic [31:0] data;
  } reg_request_t;

  reg_request_t reg_requests[$];
  logic [31:0] reg_results[int];
  int reg_issued;
  int reg_served;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int ticket;
    ticket = reg_issued++;
    reg_requests.push_back('{write, address, data});
    wait (reg_served > ticket);
    read_data = reg_results[ticket];
    reg_results.delete(ticket);
  endtask

  initial begin
    reg_request_t request;
    int waited;
    logic [31:0] read_data;
    logic [31:0] expected;
    logic [31:0] mask;
    reg_issued = 0;
    reg_served = 0;
    forever begin
      wait (reg_requests.size() > 0);
      request = reg_requests.pop_front();
      if (reg_mode == 2) @(negedge clk_reg);
      reg_req <= 1;
      reg_we <= request.write;
      reg_addr <= request.address;
      reg_wdata <= request.data;
      waited = 0;
      while (reg_ack !== 1'b1 && waited < 400) begin
        @(posedge clk_reg or posedge reg_ack);
        if (reg_ack !== 1'b1) waited++;
      end
      if (reg_ack !== 1'b1) fail($sformatf("register access to 0x%02h was never acknowledged", request.address));
      read_data = reg_rdata;
      last_ack_cycle = core_cycle;
      last_ack_time = $realtime;

      // a write takes effect at the acknowledge, ahead of any reset that follows
      if (request.write) begin
        if (store_register(reg_image, request.address, request.data)) begin
          last_write_state = sb.settings.add(reg_image, last_ack_cycle + 1, last_ack_cycle + 1 + sure_cycles);
          last_setting_time = last_ack_time;
        end
        if (request.address == REG_CONTROL && request.data[1]) begin
          flush_requests++;
          sb.flushes.written(last_ack_cycle);
        end
      end
      if (!request.write && ((request.address == REG_CONTROL && !read_data[1]) ||
                             (request.address == REG_STATUS && !read_data[0])))
        sb.flushes.cleared(last_ack_cycle);

      if (reg_mode == 1) @(posedge clk_reg);
      if (reg_mode == 2) @(negedge clk_reg);
      reg_req <= 0;
      reg_addr <= $urandom;
      reg_we <= $urandom_range(1, 0);
      reg_wdata <= $urandom;
      waited = 0;
      while (reg_ack === 1'b1 && waited < 400) begin
        @(posedge clk_reg or negedge reg_ack);
        if (reg_ack === 1'b1) waited++;
      end
      if (reg_mode == 1) @(posedge clk_reg);

      if (!request.write) begin
        expected_read(reg_image, request.address, history_depth, expected, mask);
        if (((read_data ^ expected) & mask) != 0)
          fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", request.address,
                         read_data, expected, mask));
      end
      reg_results[reg_served] = read_data;
      reg_served++;
    end
  end

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, address, data, unused);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    reg_access(0, address, 32'h0, data);
  endtask

  task automatic wait_settings();
    logic [31:0] value;
    do begin
      reg_read(REG_STATUS, value);
      if (value[1] && $realtime - last_setting_time > 2400.0) begin
        fail("STATUS.SETTINGS_PENDING still set 2 us after the last settings write");
        break;
      end
    end while (value[1]);
    // the flag covers register writes only, not the copy that follows a reset
    if (!value[1] && last_write_state > last_reset_state) sb.settings.confirm(last_write_state, last_ack_cycle);
  endtask

  task automatic configure(settings_t s);
    reg_write(REG_MAC_DST_HIGH, {16'h0, s.mac_dst[47:32]});
    reg_write(REG_MAC_DST_LOW, s.mac_dst[31:0]);
    reg_write(REG_MAC_SRC_HIGH, {16'h0, s.mac_src[47:32]});
    reg_write(REG_MAC_SRC_LOW, s.mac_src[31:0]);
    reg_write(REG_ETHERTYPE, {16'h0, s.ethertype});
    reg_write(REG_PAYLOAD_LIMIT, {23'h0, s.payload_limit});
    reg_write(REG_TIME_INTERVAL, {16'h0, s.time_interval});
    for (int k = 0; k < 6; k++) begin
      reg_write(REG_FILTER_BASE + 8'(4 * k), s.filter_base[k]);
      reg_write(REG_FILTER_LIMIT + 8'(4 * k), s.filter_limit[k]);
      reg_write(REG_FILTER_ENABLE + 8'(4 * k), {31'h0, s.filter_enable[k]});
    end
    reg_write(REG_CONTROL, s.control);
    wait_settings();
  endtask

  function automatic settings_t standard_settings();
    settings_t s;
    s = reset_settings();
    s.mac_dst = 48'h0A1B_2C3D_4E5F;
    s.mac_src = 48'h0200_5EC0_0042;
    s.ethertype = 16'h88B5;
    s.control = CONTROL_TRACE_ALL;
    return s;
  endfunction

  task automatic write_control(logic [31:0] value);
    reg_write(REG_CONTROL, value);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_ns(realtime span);
    #(span);
  endtask

  task automatic wait_lanes();
    while (!lanes_idle()) @(negedge clk_core);
    @(negedge clk_core);
  endtask

  task automatic wait_stream_idle(realtime limit = 200000.0);
    realtime start;
    int quiet;
    start = $realtime;
    quiet = 0;
    while (quiet < 64) begin
      @(posedge clk_mac);
      if (fs_tvalid === 1'b1 || frame_open) quiet = 0;
      else quiet++;
      if ($realtime - start > limit) begin
        fail("frame stream did not go idle");
        return;
      end
    end
  endtask

  // handshakes up to the cut must have left in frames, or be counted as dropped
  task automatic check_overdue(longint cut);
    logic [31:0] value;
    int late;
    int low;
    int high;
    channel_check cs;
    for (int c = 0; c < CHANNELS; c++) begin
      late = sb.overdue(c, cut);
      if (late == 0) continue;
      reg_read(REG_DROP_COUNT + 8'(c), value);
      cs = sb.newest().channel[c];
      low = cs.drops + late;
      high = cs.drops + cs.unsure_drops + late + sb.unsettled(c, cut);
      if (low > DROP_COUNT_MAX) low = DROP_COUNT_MAX;
      if (high > DROP_COUNT_MAX) high = DROP_COUNT_MAX;
      if (int'(value[15:0]) >= low && int'(value[15:0]) <= high) begin
        sb.settle_overdue(c, cut, 1);
      end else begin
        fail($sformatf("channel %0d: %0d handshakes missing, DROP_COUNT reads %0d, expected %0d to %0d", c,
                       late, value[15:0], low, high));
        sb.report_overdue(c, cut);
        sb.settle_overdue(c, cut, 0);
      end
    end
  endtask

  task automatic wait_flush(realtime limit);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    do begin
      reg_read(REG_CONTROL, value);
      if (value[1] && $realtime - start > limit) begin
        fail($sformatf("CONTROL.FLUSH still reads 1 after %0.0f ns", limit));
        break;
      end
    end while (value[1]);
  endtask

  task automatic flush_once(realtime limit, bit timed);
    bit idle;
    int started;
    idle = !frame_open && fs_tvalid !== 1'b1;
    write_control(reg_image.control | CONTROL_FLUSH);
    flush_cut = last_ack_cycle;
    started = frames_started;
    wait_flush(limit);

    // a frame closed by the flush starts on an idle stream within 40 clk_mac cycles
    if (timed && idle && frames_started == started) begin
      wait_ns(330.0);
      if (frames_started == started && sb.overdue_any(flush_cut - 40))
        fail("no frame on the stream 40 clk_mac cycles after the flush completed");
    end
    wait_stream_idle();
  endtask

  // Handshakes that waited behind a full FIFO are published after the flush has marked the
  // FIFOs, so a second flush collects them. The latency cases, which cannot drop, pass
  // strict = 1 and get one flush and the bound on the first word.
  task automatic flush_check(int settle = 40, bit strict = 0, realtime limit = 60000.0);
    longint cut;
    flush_once(limit, strict);
    cut = flush_cut - settle;
    if (!strict && sb.overdue_any(cut)) flush_once(limit, 0);
    check_overdue(cut);
  endtask

  // traffic
  bit traffic_on;
  int traffic_ports;

  initial begin
    traffic_on = 0;
    traffic_ports = 0;
  end

  task automatic traffic_port(int port);
    while (traffic_on) begin
      if (traffic_ports[port]) begin
        for (int write = 0; write < 2; write++) begin
          if (plan.waiting(port * 4 + (write ? LANE_AW : LANE_AR)) < 2) plan.random_address(port, write);
          if (plan.waiting(port * 4 + (write ? LANE_B : LANE_R)) < 2 && plan.issued[port[1:0]][write].size() > 0)
            plan.random_responses(port, write);
        end
      end
      @(negedge clk_core);
    end
  endtask

  task automatic start_traffic(int ports);
    traffic_ports = ports;
    if (traffic_on) return;
    plan.forget_issued();
    traffic_on = 1;
    for (int port = 0; port < PORTS; port++) begin
      fork
        automatic int p = port;
        traffic_port(p);
      join_none
    end
  endtask

  task automatic stop_traffic();
    if (traffic_on) begin
      traffic_on = 0;
      @(negedge clk_core);
      plan.answer_issued();
    end
    wait_lanes();
  endtask

  // resets
  localparam int RELEASE_TOUCH = 0;
  localparam int RELEASE_IDLE = 1;
  localparam int RELEASE_TRAIN = 2;

  // In the first cycles after the release the lanes carry random handshakes (touch), none (idle,
  // as a block reset needs), or a train of known ones.
  task automatic reset_core(int cycles, int lanes = RELEASE_TOUCH);
    @(negedge clk_core);
    rst_core_n = 0;
    repeat (cycles - 1) @(negedge clk_core);
    @(posedge clk_core);
    if (lanes == RELEASE_TOUCH) touch_lanes = 1;
    if (lanes == RELEASE_TRAIN) release_train();
    @(negedge clk_core);
    rst_core_n = 1;
  endtask

  // three addresses on every channel in the first three cycles, and in the second the response
  // of a transaction issued before the reset
  function automatic void release_train();
    for (int port = 0; port < PORTS; port++) begin
      for (int write = 0; write < 2; write++) begin
        for (int k = 0; k < 3; k++) push_address(port, write, 0, 32'h3000 + 32'(k * 64), 8'd0, 6'd2);
        push_response(port, write, 1, 6'd4, 2'd0, 1);
      end
    end
  endfunction

  task automatic reset_mac(int cycles);
    @(negedge clk_mac);
    rst_mac_n = 0;
    sb.last_mac_reset = $realtime;
    repeat (cycles - 1) @(negedge clk_mac);
    @(posedge clk_mac);
    tready_override = 2;
    @(negedge clk_mac);
    rst_mac_n = 1;
  endtask

  task automatic reset_reg(int cycles);
    int state;
    @(negedge clk_reg);
    rst_reg_n = 0;
    reg_image = reset_settings();
    state = sb.settings.add(reg_image, core_cycle + 1, NEVER);
    last_reset_state = state;
    repeat (cycles) @(negedge clk_reg);
    rst_reg_n = 1;
    sb.settings.set_sure(state, core_cycle + sure_cycles);
  endtask

  // a read raised in the first register cycle after the reset ends
  task automatic reset_reg_then_read(int cycles);
    logic [31:0] value;
    int mode;
    mode = reg_mode;
    reset_reg(cycles);
    reg_mode = 0;
    reg_read(REG_CONTROL, value);
    reg_mode = mode;
  endtask

  // a read raised while the register reset is asserted
  task automatic reset_reg_during_read(int cycles);
    logic [31:0] value;
    fork
      reset_reg(cycles);
      begin
        wait (rst_reg_n === 1'b0);
        #25;
        reg_read(REG_CONTROL, value);
      end
    join
  endtask

  // final checks
  function automatic logic [31:0] passing_address(int port);
    for (int k = 2 * port; k < 2 * port + 2; k++)
      if (reg_image.filter_enable[k] && reg_image.filter_base[k] <= reg_image.filter_limit[k])
        return reg_image.filter_base[k];
    if (filter_on(reg_image, port)) return 32'h0;
    return 32'h7000_0000 + 32'(port * 32'h100);
  endfunction

  task automatic probe_channels();
    logic [31:0] address;
    if (!reg_image.control[0]) return;
    for (int port = 0; port < PORTS; port++) begin
      address = passing_address(port);
      if (!filter_on(reg_image, port) || address != 0) begin
        push_address(port, 0, 0, address, 8'd0, 6'd62);
        push_address(port, 1, 0, address, 8'd0, 6'd62);
      end
    end
    wait_lanes();
  endtask

  task automatic check_counters();
    logic [31:0] value;
    channel_check cs;
    int low;
    int high;
    int frames_expected;
    for (int c = 0; c < CHANNELS; c++) begin
      cs = sb.newest().channel[c];
      low = cs.drops;
      high = cs.drops + cs.unsure_drops;
      if (low > DROP_COUNT_MAX) low = DROP_COUNT_MAX;
      if (high > DROP_COUNT_MAX) high = DROP_COUNT_MAX;
      reg_read(REG_DROP_COUNT + 8'(c), value);
      if (int'(value[15:0]) < low || int'(value[15:0]) > high)
        fail($sformatf("DROP_COUNT of channel %0d reads %0d, the records show %0d to %0d drops", c, value[15:0],
                       low, high));
    end
    frames_expected = (sb.decode_epoch == sb.epochs.size() - 1) ? sb.newest().next_seq : 0;
    reg_read(REG_FRAME_COUNT, value);
    if (int'(value) != frames_expected)
      fail($sformatf("FRAME_COUNT reads %0d, %0d frames were sent since the core reset", value, frames_expected));
  endtask

  task automatic final_check();
    int matched;
    int drops;
    stop_traffic();
    tready_mode = 0;
    wait_core(300);
    probe_channels();
    wait_core(100);
    flush_check(60);
    check_counters();
    sb.settings.check_order();
    if (sb.flush_frames > flush_requests)
      fail($sformatf("%0d frames closed by flush after %0d flush writes", sb.flush_frames, flush_requests));
    if (frame_open) fail("a frame is still incomplete on the stream");
    matched = 0;
    drops = 0;
    foreach (sb.epochs[e]) begin
      for (int c = 0; c < CHANNELS; c++) begin
        matched += sb.epochs[e].channel[c].matched;
        drops += sb.epochs[e].channel[c].drops;
      end
    end
    $display("frames %0d (repeated %0d, cut %0d); records: hit %0d, miss %0d, response %0d, time %0d",
             sb.frames, sb.repeats, cut_frames, sb.records[0], sb.records[1], sb.records[2], sb.records[3]);
    $display("address handshakes %0d; handshakes traced %0d, dropped %0d, at %0.1f us, %0d core cycles", handshakes,
             matched, drops, $realtime / 1000.0,
             core_cycle);
    for (int c = 0; c < CHANNELS; c++)
      $display("  channel %0d: traced %0d, dropped %0d", c, sb.newest().channel[c].matched, sb.newest().channel[c].drops);
  endtask

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // frame words per clk_core cycle between the first and last frame starts in the window
  function automatic real stream_rate(longint from_cycle, longint to_cycle, output int frames);
    int first;
    int last;
    longint words;
    first = -1;
    last = -1;
    foreach (measure_start[i]) begin
      if (measure_start[i] >= from_cycle && measure_start[i] <= to_cycle) begin
        if (first < 0) first = i;
        last = i;
      end
    end
    frames = (first < 0) ? 0 : last - first;
    if (frames < 1) return 0.0;
    words = 0;
    for (int i = first; i < last; i++) words += measure_length[i];
    return real'(words) / real'(measure_start[last] - measure_start[first]);
  endfunction

  // tests
  task automatic test_workload();
    real figure;
    int frames;
    configure(standard_settings());
    plan.profile = make_profile(1, 1, 10, 60, 3, 3);
    measuring = 1;
    sb.order_from = core_cycle + 1000;
    start_traffic(7);
    wait_ns(45000.0);
    sb.order_to = core_cycle;
    measuring = 0;
    figure = stream_rate(sb.order_from, sb.order_to, frames);
    if (frames < 3) begin
      fail("too few frames in the steady state to measure the packer");
    end else begin
      $display("FIGURE packer_words_per_cycle %0.4f", figure);
      $display("FIGURE cycles %0d", core_cycle);
      if (figure < 0.99) fail($sformatf("packer moved %0.4f frame words per clk_core cycle, below 0.99", figure));
    end
    if (sb.ordered_records < 1000) fail($sformatf("round-robin order checked on %0d records only", sb.ordered_records));
    final_check();
  endtask

  task automatic test_stream();
    settings_t s;
    s = standard_settings();
    s.mac_dst = {$urandom, $urandom} & 48'hFEFF_FFFF_FFFF;
    s.mac_src = {$urandom, $urandom} & 48'hFEFF_FFFF_FFFF;
    s.payload_limit = 9'($urandom_range(371, 40));
    configure(s);
    plan.profile = make_profile(12, 6, 20, 50, 3, 5);
    tready_mode = 1;
    start_traffic(7);
    wait_ns(20000.0);
    plan.profile = make_profile(40, 20, 20, 50, 3, 5);
    tready_mode = 2;
    wait_ns(20000.0);
    tready_mode = 4;
    wait_ns(10000.0);
    stop_traffic();
    tready_mode = 1;
    wait_stream_idle();
    final_check();
  endtask

  task automatic read_sequence(int count);
    logic [31:0] value;
    logic [7:0] address;
    for (int i = 0; i < count; i++) begin
      address = REG_FILTER_BASE + 8'(4 * $urandom_range(5, 0)) + 8'($urandom_range(1, 0));
      case ($urandom_range(5, 0))
        0: write_control(reg_image.control | CONTROL_FLUSH);
        1: reg_write(address, $urandom);
        default: reg_read(address, value);
      endcase
      reg_read(REG_PAYLOAD_LIMIT + 8'($urandom_range(6, 0)), value);
    end
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [7:0] address;
    logic [7:0] unmapped[$];
    settings_t s;

    // reset values and unmapped numbers
    for (int a = 0; a < 64; a++) reg_read(8'(a), value);
    reg_read(8'h40, value);
    reg_read(8'h7F, value);
    reg_read(8'hFF, value);

    // stored bits
    for (int a = 0; a < 64; a++) begin
      address = 8'(a);
      if (address == REG_CONTROL) continue;
      reg_write(address, 32'hFFFF_FFFF);
      reg_read(address, value);
      reg_write(address, $urandom);
      reg_read(address, value);
    end
    reg_write(REG_CONTROL, 32'hFFF8_FFFC);
    reg_read(REG_CONTROL, value);
    unmapped = '{8'h09, 8'h0F, 8'h13, 8'h2B, 8'h37, 8'h39, 8'h80, 8'hFF};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hA5A5_5A5A);
      reg_read(unmapped[i], value);
    end
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_FRAME_COUNT, 32'h1234_5678);
    reg_write(REG_DROP_COUNT + 2, 32'h0000_1234);
    reg_read(REG_STATUS, value);
    reg_read(REG_FRAME_COUNT, value);
    if (value != 0) fail($sformatf("FRAME_COUNT reads %0d before any frame", value));
    reg_read(REG_DROP_COUNT + 2, value);
    if (value != 0) fail($sformatf("DROP_COUNT reads %0d before any traffic", value));

    // two drivers, back to back, with flushes, under traffic
    s = standard_settings();
    for (int k = 0; k < 6; k++) begin
      s.filter_base[k] = 32'h1000_0000 * (k + 1) + 32'h11;
      s.filter_limit[k] = 32'h1000_0000 * (k + 1) + 32'hFF22;
    end
    configure(s);
    plan.profile = make_profile(30, 10, 10, 50, 3, 5);
    start_traffic(7);
    for (int mode = 0; mode < 2; mode++) begin
      reg_mode = mode;
      read_sequence(40);
      reg_write(REG_FILTER_BASE, 32'h4000_0000);
      reg_write(REG_FILTER_LIMIT, 32'h4000_00FF);
      reg_write(REG_FILTER_ENABLE, 32'h1);
      reg_read(REG_FILTER_LIMIT, value);
      read_sequence(20);
      reg_write(REG_FILTER_ENABLE, 32'h0);
      write_control(reg_image.control | CONTROL_FLUSH);
      write_control(reg_image.control | CONTROL_FLUSH);
      reg_read(REG_STATUS, value);
    end
    reg_mode = 2;
    wait_settings();
    final_check();
  endtask

  task automatic test_overflow();
    logic [31:0] value;
    configure(standard_settings());
    predict_drops = 1;

    // 16 back-to-back AW that all miss
    push_address(0, 1, 0, 32'h8000_0000, 8'd0, 6'd1);
    wait_lanes();
    wait_core(150);
    for (int i = 0; i < 16; i++) push_address(0, 1, 0, 32'h8000_0000 + 32'(i + 1) * 32'h1000, 8'(i % 4), 6'(i));
    wait_lanes();
    wait_core(300);
    flush_check();

    // single-beat reads, AR and R-last every cycle, hits
    push_address(1, 0, 0, 32'h1000_0000, 8'd0, 6'd2);
    push_response(1, 0, 4, 6'd2, 2'd0, 1);
    wait_lanes();
    wait_core(150);
    for (int i = 0; i < 40; i++) begin
      push_address(1, 0, 0, 32'h1000_0000 + 32'(i + 1) * 64, 8'd0, 6'(i % 8));
      push_response(1, 0, (i == 0) ? 1 : 0, 6'((i + 7) % 8), 2'd0, 1);
    end
    wait_lanes();
    wait_core(300);
    flush_check();

    // the same with misses
    push_address(2, 0, 0, 32'h2000_0000, 8'd1, 6'd3);
    push_response(2, 0, 4, 6'd3, 2'd0, 1);
    wait_lanes();
    wait_core(150);
    for (int i = 0; i < 24; i++) begin
      push_address(2, 0, 0, 32'h2000_0000 + 32'(i + 1) * 32'h1_0000, 8'd1, 6'(i % 8));
      push_response(2, 0, (i == 0) ? 1 : 0, 6'((i + 7) % 8), 2'd0, 1);
    end
    wait_lanes();
    wait_core(300);
    flush_check();

    // AR and traced R in one cycle after 0 to 7 back-to-back misses, to reach every queue level
    push_address(0, 0, 0, 32'h5000_0000, 8'd2, 6'd9);
    push_response(0, 0, 4, 6'd9, 2'd0, 1);
    wait_lanes();
    wait_core(150);
    for (int n = 0; n < 8; n++) begin
      push_address(0, 0, 0, 32'h5800_0000 + 32'(n) * 32'h1000, 8'd1, 6'd60);
      wait_lanes();
      wait_core(40);
      for (int i = 0; i <= n; i++)
        push_address(0, 0, 0, 32'h5000_0000 + 32'(n * 8 + i + 1) * 32'h1000, 8'(i % 3), 6'(8 * n + i));
      push_response(0, 0, n, 6'd60, 2'(n % 4), 1);
      wait_lanes();
      wait_core(40);
      for (int i = 0; i <= n; i++) push_response(0, 0, 0, 6'(8 * n + i), 2'd0, 1);
      wait_lanes();
      wait_core(40);
    end
    flush_check();

    // read bursts with error beats
    push_address(0, 0, 0, 32'h3000_0000, 8'd7, 6'd5);
    push_response(0, 0, 3, 6'd5, 2'd0, 0);
    push_response(0, 0, 0, 6'd5, 2'd3, 0);
    push_response(0, 0, 0, 6'd5, 2'd0, 0);
    push_response(0, 0, 0, 6'd5, 2'd3, 0);
    push_response(0, 0, 0, 6'd5, 2'd3, 0);
    push_response(0, 0, 0, 6'd5, 2'd0, 0);
    push_response(0, 0, 0, 6'd5, 2'd2, 0);
    push_response(0, 0, 0, 6'd5, 2'd0, 1);
    push_address(0, 0, 20, 32'h3000_0100, 8'd3, 6'd6);
    for (int i = 0; i < 4; i++) push_response(0, 0, (i == 0) ? 25 : 0, 6'd6, 2'd3, i == 3);
    wait_lanes();
    wait_core(100);
    flush_check();
    for (int c = 0; c < CHANNELS; c++) begin
      reg_read(REG_DROP_COUNT + 8'(c), value);
      if (int'(value) != sb.newest().channel[c].drops)
        fail($sformatf("DROP_COUNT of channel %0d reads %0d, expected %0d", c, value, sb.newest().channel[c].drops));
    end
    if (sb.newest().channel[1].drops == 0 || sb.newest().channel[2].drops == 0 || sb.newest().channel[4].drops == 0)
      fail("the bursts caused no drops");
    predict_drops = 0;
    final_check();
  endtask

  task automatic history_sequence(int port, bit write);
    logic [31:0] a;
    a = 32'h2000_0000 + 32'(port) * 32'h0100_0000;
    push_address(port, write, 0, a, 8'd2, 6'd1);
    for (int i = 1; i <= 10; i++) push_address(port, write, 0, a + 32'(i * 100), 8'd2, 6'd2);
    a = a + 32'h0010_0000;
    push_address(port, write, 5, a, 8'd2, 6'd3);
    push_address(port, write, 5, a + 127, 8'd2, 6'd3);
    push_address(port, write, 5, a + 127 + 128, 8'd2, 6'd3);
    a = a + 32'h0010_0000;
    push_address(port, write, 5, a, 8'd2, 6'd4);
    push_address(port, write, 5, a - 128, 8'd2, 6'd4);
    push_address(port, write, 5, a - 128 - 129, 8'd2, 6'd4);
    push_address(port, write, 5, a - 128 - 129, 8'd3, 6'd4);
    push_address(port, write, 30, 32'h5000_0000, 8'd1, 6'd5);
    push_address(port, write, 0, 32'h5000_00C8, 8'd1, 6'd5);
    push_address(port, write, 0, 32'h5000_0064, 8'd1, 6'd5);
    push_address(port, write, 0, 32'h5000_0064, 8'd1, 6'd5);
    push_address(port, write, 30, 32'hFFFF_FFC0, 8'd0, 6'd6);
    push_address(port, write, 0, 32'h0000_0010, 8'd0, 6'd6);
    push_address(port, write, 0, 32'hFFFF_FFF0, 8'd0, 6'd6);
    for (int i = 0; i < 10; i++) push_address(port, write, 2, 32'h6000_0000 + 32'(i) * 32'h0010_0000, 8'd0, 6'(i));
    for (int i = 0; i < 10; i++) push_address(port, write, 2, 32'h6000_0040 + 32'(i) * 32'h0010_0000, 8'd0, 6'(i));
  endtask

  task automatic test_records();
    longint start;
    real rate;
    int frames;
    configure(standard_settings());
    predict_drops = 1;

    // time record before every event, with large gaps, and the latency bound
    reg_write(REG_TIME_INTERVAL, 32'd1);
    wait_settings();
    push_address(0, 0, 600, 32'h1111_0000, 8'd0, 6'd1);
    wait_lanes();
    wait_core(12);
    flush_check(11, 1);
    push_address(0, 0, 5000, 32'h1111_0040, 8'd0, 6'd1);
    wait_lanes();
    wait_core(12);
    flush_check(11, 1);
    push_response(0, 0, 3000, 6'd1, 2'd0, 1);
    wait_lanes();
    wait_core(12);
    flush_check(11, 1);
    for (int i = 0; i < 6; i++) push_address(1, 1, 20, 32'h2222_0000 + 32'(i * 8), 8'd1, 6'd2);
    wait_lanes();
    wait_core(12);
    flush_check(11, 1);

    // an interval of 0 acts as 1
    reg_write(REG_TIME_INTERVAL, 32'd0);
    wait_settings();
    for (int i = 0; i < 4; i++) push_address(0, 1, 40, 32'h3333_0000 + 32'(i * 4), 8'd0, 6'd3);
    wait_lanes();

    // a busy channel keeps getting time records
    reg_write(REG_TIME_INTERVAL, 32'd3);
    wait_settings();
    for (int i = 0; i < 30; i++) push_address(1, 0, 3, 32'h4444_0000 + 32'(i * 16), 8'd0, 6'(i));
    wait_lanes();
    reg_write(REG_TIME_INTERVAL, 32'd8);
    wait_settings();
    for (int i = 0; i < 60; i++) begin
      push_address(2, 1, 1, 32'h5555_0000 + 32'(i * 16), 8'd0, 6'(i));
      push_response(2, 1, 1, 6'(i), 2'd0, 1);
    end
    wait_lanes();
    wait_core(100);
    flush_check();
    reg_write(REG_TIME_INTERVAL, 32'd256);
    wait_settings();

    // history: previous-cycle hits, offset limits, length, lowest entry, wrap, replacement
    history_sequence(0, 1);
    history_sequence(2, 0);
    wait_lanes();

    // delta fields at their limits
    push_address(2, 1, 100, 32'h7000_0000, 8'd0, 6'd7);
    push_address(2, 1, 61, 32'h7000_0004, 8'd0, 6'd7);
    push_address(2, 1, 62, 32'h7000_0008, 8'd0, 6'd7);
    push_address(2, 1, 509, 32'h7100_0000, 8'd0, 6'd7);
    push_address(2, 1, 510, 32'h7200_0000, 8'd0, 6'd7);
    push_response(1, 1, 700, 6'd8, 2'd1, 1);
    wait_lanes();
    wait_core(100);
    flush_check();

    // one busy channel of one-word records, with the outstanding count held at 511
    flush_check();
    measure_start.delete();
    measure_length.delete();
    measuring = 1;
    start = core_cycle;
    for (int i = 0; i < 520; i++) push_address(1, 1, 0, 32'h0C00_0000 + 32'(i * 8), 8'd0, 6'(i));
    for (int i = 0; i < 515; i++) push_response(1, 1, (i == 0) ? 540 : 0, 6'(i), 2'd0, 1);
    push_address(1, 1, 1100, 32'h0C00_1000, 8'd0, 6'd1);
    push_response(1, 1, 5, 6'd1, 2'd0, 1);
    wait_lanes();
    measuring = 0;
    rate = stream_rate(start, start + 1100, frames);
    if (frames < 1)
      fail("one channel of back-to-back one-word records did not fill a frame every 400 cycles");
    else if (rate < 0.97)
      fail($sformatf("one channel of back-to-back one-word records gave %0.3f frame words per cycle", rate));

    // tracing enabled while a read is in flight
    write_control(reg_image.control & ~CONTROL_ENABLE);
    wait_settings();
    push_address(2, 0, 10, 32'h0800_0000, 8'd0, 6'd7);
    wait_lanes();
    write_control(reg_image.control | CONTROL_ENABLE);
    wait_settings();
    push_address(2, 0, 10, 32'h0800_1000, 8'd0, 6'd8);
    push_response(2, 0, 30, 6'd7, 2'd0, 1);
    push_response(2, 0, 10, 6'd8, 2'd0, 1);
    push_address(2, 0, 60, 32'h0800_2000, 8'd0, 6'd9);
    push_response(2, 0, 20, 6'd9, 2'd0, 1);
    wait_lanes();
    wait_core(50);
    predict_drops = 0;
    final_check();
  endtask

  task automatic dr5_sequence();
    push_address(0, 0, 10, 32'h1000_0100, 8'd0, 6'd3);
    push_address(0, 0, 30, 32'h2000_0000, 8'd0, 6'd3);
    push_address(0, 0, 30, 32'h1000_0200, 8'd0, 6'd3);
    push_response(0, 0, 20, 6'd3, 2'd0, 1);
    push_response(0, 0, 30, 6'd3, 2'd3, 1);
    push_response(0, 0, 30, 6'd3, 2'd0, 1);
    wait_lanes();
    wait_core(50);
  endtask

  task automatic boundary_sequence(int port);
    logic [31:0] points[$];
    points = '{32'h2FFF_FFFF, 32'h3000_0000, 32'h3000_0080, 32'h3000_00FF, 32'h3000_0100, 32'h4FFF_FFFF,
               32'h5000_0000, 32'h5000_0001, 32'h0000_0000, 32'hFFFF_FFFF};
    foreach (points[i]) begin
      push_address(port, 0, 6, points[i], 8'd0, 6'(i));
      push_address(port, 1, 6, points[i], 8'd0, 6'(i));
      push_response(port, 0, 8, 6'(i), 2'd0, 1);
      push_response(port, 1, 8, 6'(i), 2'd0, 1);
    end
    wait_lanes();
    wait_core(50);
  endtask

  // four ranges per filter that set every bit of its base and limit both ways
  function automatic void filter_range(int pair, logic [31:0] noise_base, logic [31:0] noise_limit,
                                       output logic [31:0] base, output logic [31:0] limit);
    case (pair)
      0: begin
        base = {1'b0, noise_base[30:0]};
        limit = {1'b1, noise_limit[30:0]};
      end
      1: begin
        base = {1'b0, ~noise_base[30:0]};
        limit = {1'b1, ~noise_limit[30:0]};
      end
      2: begin
        base = {2'b10, noise_base[29:0]};
        limit = {2'b11, noise_limit[29:0]};
      end
      default: begin
        base = {2'b00, ~noise_base[29:0]};
        limit = {2'b01, ~noise_limit[29:0]};
      end
    endcase
  endfunction

  // addresses on both sides of each bound, on both address channels of every port
  task automatic filter_bits();
    logic [31:0] noise_base[6];
    logic [31:0] noise_limit[6];
    logic [31:0] base[6];
    logic [31:0] limit[6];
    logic [31:0] points[4];
    int k;
    for (k = 0; k < 6; k++) begin
      noise_base[k] = $urandom;
      noise_limit[k] = $urandom;
    end
    for (int pair = 0; pair < 4; pair++) begin
      for (int second = 0; second < 2; second++) begin
        for (int port = 0; port < PORTS; port++) begin
          k = 2 * port + second;
          filter_range(pair, noise_base[k], noise_limit[k], base[k], limit[k]);
          reg_write(REG_FILTER_BASE + 8'(4 * k), base[k]);
          reg_write(REG_FILTER_LIMIT + 8'(4 * k), limit[k]);
          reg_write(REG_FILTER_ENABLE + 8'(4 * k), 32'h1);
          reg_write(REG_FILTER_ENABLE + 8'(4 * (k ^ 1)), 32'h0);
        end
        wait_settings();
        for (int port = 0; port < PORTS; port++) begin
          k = 2 * port + second;
          points = '{base[k] - 1, base[k], limit[k], limit[k] + 1};
          foreach (points[i]) begin
            push_address(port, 0, 2, points[i], 8'd0, 6'(16 + i));
            push_address(port, 1, 2, points[i], 8'd0, 6'(16 + i));
            push_response(port, 0, 4, 6'(16 + i), 2'd0, 1);
            push_response(port, 1, 4, 6'(16 + i), 2'd0, 1);
          end
        end
        wait_lanes();
        wait_core(40);
      end
    end
    for (k = 0; k < 6; k++) reg_write(REG_FILTER_ENABLE + 8'(4 * k), 32'h0);
  endtask

  task automatic random_filter_change();
    int k;
    logic [31:0] base;
    k = $urandom_range(5, 0);
    base = 32'h3000_0000 + ($urandom % 32'h0001_0000);
    case ($urandom_range(5, 0))
      0: reg_write(REG_FILTER_BASE + 8'(4 * k), base);
      1: reg_write(REG_FILTER_LIMIT + 8'(4 * k), base + $urandom_range(16'h4000, 0));
      2: reg_write(REG_FILTER_ENABLE + 8'(4 * k), $urandom_range(1, 0));
      3: write_control((reg_image.control & ~32'h0007_3F00) | {13'h0, 3'($urandom), 2'b0, 6'($urandom | 6'h21), 8'h0});
      4: begin
        reg_write(REG_FILTER_BASE + 8'(4 * k), base);
        reg_write(REG_FILTER_LIMIT + 8'(4 * k), base + 32'h2000);
        reg_write(REG_FILTER_ENABLE + 8'(4 * k), 1);
      end
      default: write_control(reg_image.control ^ CONTROL_ENABLE);
    endcase
  endtask

  task automatic test_filters();
    settings_t s;
    s = standard_settings();
    s.filter_base[0] = 32'h1000_0000;
    s.filter_limit[0] = 32'h1000_FFFF;
    s.filter_enable[0] = 1;
    configure(s);

    // responses are not traced while a filter is on
    dr5_sequence();
    reg_write(REG_FILTER_ENABLE, 32'h0);
    wait_settings();
    dr5_sequence();

    // filter limits, two filters on one port, an empty range
    reg_write(REG_FILTER_BASE + 8'd8, 32'h3000_0000);
    reg_write(REG_FILTER_LIMIT + 8'd8, 32'h3000_00FF);
    reg_write(REG_FILTER_ENABLE + 8'd8, 32'h1);
    reg_write(REG_FILTER_BASE + 8'd12, 32'h5000_0000);
    reg_write(REG_FILTER_LIMIT + 8'd12, 32'h5000_0000);
    reg_write(REG_FILTER_ENABLE + 8'd12, 32'h1);
    reg_write(REG_FILTER_BASE + 8'd16, 32'h6000_0000);
    reg_write(REG_FILTER_LIMIT + 8'd16, 32'h5000_0000);
    reg_write(REG_FILTER_ENABLE + 8'd16, 32'h1);
    wait_settings();
    boundary_sequence(0);
    boundary_sequence(1);
    boundary_sequence(2);
    reg_write(REG_FILTER_ENABLE + 8'd8, 32'h0);
    wait_settings();
    boundary_sequence(1);
    reg_write(REG_FILTER_ENABLE + 8'd12, 32'h0);
    reg_write(REG_FILTER_ENABLE + 8'd16, 32'h0);
    filter_bits();

    // response enables, channel enables and the global enable
    write_control(CONTROL_TRACE_ALL & ~32'h0001_0000);
    wait_settings();
    boundary_sequence(0);
    write_control(CONTROL_TRACE_ALL & ~32'h0000_0800);
    wait_settings();
    boundary_sequence(1);
    write_control(CONTROL_TRACE_ALL & ~CONTROL_ENABLE);
    wait_settings();
    boundary_sequence(2);
    write_control(CONTROL_TRACE_ALL);
    wait_settings();
    boundary_sequence(2);
    boundary_sequence(1);
    flush_check();

    // filters rewritten in mid-traffic
    plan.profile = make_profile(6, 4, 10, 40, 3, 10);
    plan.profile.window_base = 32'h3000_0000;
    plan.profile.window_span = 32'h0001_8000;
    start_traffic(7);
    for (int i = 0; i < 24; i++) begin
      random_filter_change();
      wait_ns(real'($urandom_range(1500, 200)));
    end
    write_control(CONTROL_TRACE_ALL);
    wait_settings();
    final_check();
  endtask

  // Both frame buffers closed and waiting on the stream, and behind them a backlog of one-word
  // records, most of them on one channel. A short payload limit keeps this quick.
  task automatic channel_backlog(int channel, int count);
    tready_mode = 3;
    for (int c = 0; c < CHANNELS; c++)
      for (int i = 0; i < 40; i++)
        push_address(c / 2, c % 2, 0, 32'h2400_0000 + 32'(c) * 32'h0100_0000 + 32'(i * 4), 8'd1, 6'(i));
    for (int i = 0; i < count; i++)
      push_address(channel / 2, channel % 2, 0, 32'h2800_0000 + 32'(i * 4), 8'd1, 6'(i % 64));
    wait_lanes();
    wait_core(100);
    if (fs_tvalid !== 1'b1) fail("no frame waiting on the stream with fs_tready held low");
  endtask

  // both frame buffers closed and waiting on the stream, with records behind them in the FIFOs
  task automatic fill_buffers();
    tready_mode = 3;
    plan.profile = make_profile(12, 6, 10, 50, 2, 5);
    start_traffic(7);
    wait_ns(6000.0);
    stop_traffic();
    wait_ns(1000.0);
    if (fs_tvalid !== 1'b1) fail("no frame waiting on the stream with fs_tready held low");
  endtask

  task automatic test_flush();
    logic [31:0] value;
    realtime start;
    longint cut;
    int flushed;
    int started;
    int limits[$];
    settings_t s;
    configure(standard_settings());

    // nothing to send
    write_control(reg_image.control | CONTROL_FLUSH);
    start = last_ack_time;
    do reg_read(REG_CONTROL, value); while (value[1] && $realtime - start < 3000.0);
    if ($realtime - start > 1200.0) fail("flush with nothing to send took longer than 1 us");

    // both buffers full, then flushes while the output holds both
    tready_mode = 3;
    predict_drops = 1;
    plan.profile = make_profile(12, 6, 10, 50, 2, 5);
    start_traffic(7);
    wait_ns(8000.0);
    stop_traffic();
    wait_ns(1000.0);
    if (fs_tvalid !== 1'b1) fail("no frame waiting on the stream with fs_tready held low");
    write_control(reg_image.control | CONTROL_FLUSH);
    for (int i = 0; i < 4; i++) begin
      wait_ns(500.0);
      reg_read(REG_CONTROL, value);
      if (!value[1]) fail("flush completed while both frame buffers belonged to the output");
    end
    push_address(0, 0, 0, 32'h0900_0000, 8'd0, 6'd1);
    push_address(1, 1, 3, 32'h0900_1000, 8'd0, 6'd1);
    push_response(2, 1, 6, 6'd1, 2'd0, 1);
    wait_lanes();
    wait_core(50);
    write_control(reg_image.control | CONTROL_FLUSH);
    reg_read(REG_CONTROL, value);
    if (!value[1]) fail("CONTROL.FLUSH reads 0 with two flushes waiting");
    tready_mode = 1;
    flush_check();
    predict_drops = 0;
    tready_mode = 0;

    // a single flush carries every record waiting at the write, whichever channel holds them
    reg_write(REG_PAYLOAD_LIMIT, 32'd120);
    wait_settings();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_backlog(channel, 200);
      tready_mode = 1;
      flush_once(60000.0, 0);
      check_overdue(flush_cut - 40);
      tready_mode = 0;
    end
    reg_write(REG_PAYLOAD_LIMIT, 32'd371);
    wait_settings();

    // a flush cut by the register reset, then a new one that must mark its own records
    fill_buffers();
    write_control(reg_image.control | CONTROL_FLUSH);
    wait_ns(400.0);
    reset_reg(8);
    tready_mode = 1;
    flush_once(60000.0, 0);
    check_overdue(flush_cut - 40);
    tready_mode = 0;
    configure(standard_settings());

    // one flush while the packer falls behind closes at most one frame for the flush
    plan.profile = make_profile(12, 6, 10, 50, 2, 5);
    start_traffic(7);
    wait_ns(3000.0);
    flushed = sb.flush_frames;
    write_control(reg_image.control | CONTROL_FLUSH);
    cut = last_ack_cycle;
    wait_flush(30000.0);
    stop_traffic();
    wait_stream_idle();
    if (sb.flush_frames > flushed + 1)
      fail($sformatf("one flush closed %0d frames with reason flush", sb.flush_frames - flushed));
    check_overdue(cut - 40);
    flush_check();

    // exact fit: with an interval of 1 every event is a time record and a miss, four words
    reg_write(REG_PAYLOAD_LIMIT, 32'd12);
    reg_write(REG_TIME_INTERVAL, 32'd1);
    wait_settings();
    flush_check();
    sb.clear_phase_counts();
    for (int i = 0; i < 3; i++) push_address(0, 1, 3, 32'h0A00_0000 + 32'(i * 4), 8'd0, 6'd2);
    wait_lanes();
    wait_ns(2000.0);
    if (sb.exact_frames == 0) fail("no frame closed full at exactly the payload limit");
    reg_write(REG_TIME_INTERVAL, 32'd256);

    // a limit lowered below the payload of the open frame closes it
    reg_write(REG_PAYLOAD_LIMIT, 32'd371);
    wait_settings();
    flush_check();
    started = frames_started;
    for (int i = 0; i < 40; i++) push_address(1, 0, 4, 32'h0B00_0000 + 32'(i) * 32'h1000, 8'd0, 6'd3);
    wait_lanes();
    wait_core(100);
    if (frames_started != started) fail("a frame closed before the payload limit was reached");
    reg_write(REG_PAYLOAD_LIMIT, 32'd20);
    wait_ns(1500.0);
    if (frames_started == started) fail("lowering PAYLOAD_LIMIT below the open frame's payload did not close it");

    // limits at and beyond the clamp
    limits = '{0, 2, 3, 371, 372};
    foreach (limits[i]) begin
      flush_check();
      reg_write(REG_PAYLOAD_LIMIT, limits[i]);
      wait_settings();
      sb.clear_phase_counts();
      plan.profile = make_profile(6, 4, 10, 50, 2, 5);
      start_traffic(7);
      wait_ns(limits[i] < 10 ? 1500.0 : 5000.0);
      stop_traffic();
      wait_core(200);
      flush_check();
      if (sb.full_frames == 0) fail($sformatf("no frame closed full with PAYLOAD_LIMIT %0d", limits[i]));
      if (sb.largest_full != clamp_limit(9'(limits[i])) && sb.largest_full < clamp_limit(9'(limits[i])) - 2)
        fail($sformatf("largest full frame %0d words with PAYLOAD_LIMIT %0d", sb.largest_full, limits[i]));
    end

    // stop tracing while the FIFOs hold records and a frame is open
    reg_write(REG_PAYLOAD_LIMIT, 32'd371);
    wait_settings();
    tready_mode = 3;
    plan.profile = make_profile(12, 6, 10, 50, 2, 5);
    start_traffic(7);
    wait_ns(8000.0);
    write_control(reg_image.control & ~CONTROL_ENABLE);
    wait_ns(1000.0);
    stop_traffic();
    wait_settings();
    tready_mode = 0;
    wait_ns(5000.0);
    flush_check();
    write_control(reg_image.control | CONTROL_ENABLE);
    wait_settings();
    boundary_sequence(0);
    final_check();
  endtask

  task automatic test_stall();
    configure(standard_settings());
    tready_mode = 3;

    // fill both frame buffers and the cpu_rd FIFO
    for (int i = 0; i < 760; i++) push_address(0, 0, 1, 32'h4000_0000 + 32'(i) * 32'h1000, 8'd0, 6'(i % 64));
    push_address(2, 1, 0, 32'h7700_0000, 8'd0, 6'd9);
    push_response(1, 1, 0, 6'd4, 2'd0, 1);
    push_response(1, 1, 32765, 6'd4, 2'd0, 1);
    push_response(1, 1, 32766, 6'd4, 2'd0, 1);
    while (lane_loaded[0] || plan.waiting(0) > 0) @(negedge clk_core);
    wait_core(300);

    // events wait in the stalled queue, the rest are dropped
    for (int i = 0; i < 66000; i++) push_address(0, 0, 0, 32'h4800_0000 + 32'(i) * 32'h1000, 8'd0, 6'(i % 64));
    push_address(2, 1, 70000, 32'h7700_0010, 8'd0, 6'd9);
    wait_lanes();

    // tracing stopped and started again while the FIFO is still full
    write_control(reg_image.control & ~CONTROL_ENABLE);
    wait_settings();
    push_address(0, 0, 0, 32'h4F00_0000, 8'd0, 6'd1);
    write_control(reg_image.control | CONTROL_ENABLE);
    wait_settings();
    push_address(0, 0, 0, 32'h4F00_1000, 8'd0, 6'd2);
    wait_lanes();
    tready_mode = 0;

    // The oldest of the four events queued across the closure takes the time record of the
    // reopening, so the new event after them and the probe have none.
    wait_stream_idle();
    push_address(0, 0, 0, 32'h4F00_2000, 8'd0, 6'd3);
    wait_lanes();
    final_check();
    if (sb.newest().channel[0].drops < DROP_COUNT_MAX) fail("the stall did not saturate the drop counter");
    if (sb.newest().channel[0].records_since_time != 6)
      fail($sformatf("channel 0 coded %0d records since its last time record, expected the four queued across the closure, the new event and the probe",
                     sb.newest().channel[0].records_since_time));
    time_record_behind_full_fifo();
    flush_check();
    check_counters();
  endtask

  // With an interval of 1 the dsp_rd FIFO fills with time and response records in turn, so the
  // record that waits behind it is often a time record coded for the head event. The channel then
  // closes, and that event must follow its time record with no second one. The second round shifts
  // the fill by one word and closes the channel alone.
  task automatic time_record_behind_full_fifo();
    reg_write(REG_PAYLOAD_LIMIT, 32'd40);
    reg_write(REG_TIME_INTERVAL, 32'd1);
    for (int round = 0; round < 2; round++) begin
      write_control(CONTROL_TRACE_ALL);
      wait_settings();
      tready_mode = 3;
      for (int i = 0; i < round; i++) push_address(1, 0, 3, 32'h5A00_0000 + 32'(i) * 32'h1000, 8'd0, 6'd7);
      for (int i = 0; i < 220; i++) push_response(1, 0, 2, 6'd1, 2'd0, 1);
      wait_lanes();
      wait_core(100);
      if (fs_tvalid !== 1'b1) fail("no frame waiting on the stream with fs_tready held low");
      write_control((round == 1) ? CONTROL_TRACE_ALL & ~32'h0000_0400 : CONTROL_TRACE_ALL & ~CONTROL_ENABLE);
      wait_settings();
      tready_mode = 0;
      wait_stream_idle();
    end
    reg_write(REG_PAYLOAD_LIMIT, 32'd371);
    reg_write(REG_TIME_INTERVAL, 32'd256);
    write_control(CONTROL_TRACE_ALL);
    wait_settings();
  endtask

  task automatic random_settings(output settings_t s);
    s = standard_settings();
    s.payload_limit = 9'($urandom_range(371, 200));
    s.time_interval = 16'($urandom_range(300, 1));
    s.control = {13'h0, 3'($urandom), 2'b0, 6'($urandom | 6'h01), 7'h0, 1'b1};
    for (int k = 0; k < 6; k++) begin
      s.filter_base[k] = $urandom & 32'hF000_0000;
      s.filter_limit[k] = s.filter_base[k] + ($urandom & 32'h3FFF_FFFF);
      s.filter_enable[k] = ($urandom_range(3, 0) == 0);
    end
  endtask

  // one handshake on every channel
  function automatic void each_channel_address(int gap, logic [31:0] address, logic [5:0] id);
    for (int port = 0; port < PORTS; port++)
      for (int write = 0; write < 2; write++) push_address(port, write, gap, address, 8'd0, id);
  endfunction

  function automatic void each_channel_response(int gap, logic [5:0] id);
    for (int port = 0; port < PORTS; port++)
      for (int write = 0; write < 2; write++) push_response(port, write, gap, id, 2'd0, 1);
  endfunction

  // Transactions issued before a core reset alone stay outstanding after it, so the addresses that
  // follow are not quiet until their responses have come. The capture monitor's counts give each
  // address record its expected quiet flag.
  task automatic quiet_across_resets();
    settings_t s;
    s = standard_settings();
    s.time_interval = 16'hFFFF;
    configure(s);

    // A before the reset, B after it, then both responses
    each_channel_address(0, 32'h1000, 6'd1);
    wait_lanes();
    wait_core(50);
    reset_core(16, RELEASE_IDLE);
    wait_ns(2500.0);
    each_channel_address(0, 32'h2000, 6'd1);
    each_channel_response(4, 6'd1);
    each_channel_response(2, 6'd1);
    wait_lanes();
    wait_core(50);
    flush_check();

    // G before the reset, three addresses and G's response in the release cycles, D after
    each_channel_address(0, 32'h1800, 6'd4);
    wait_lanes();
    wait_core(50);
    reset_core(16, RELEASE_TRAIN);
    wait_ns(2500.0);
    each_channel_address(0, 32'h4000, 6'd3);
    wait_lanes();
    wait_core(20);

    // with D and the first two answered, one of the train is still outstanding at E
    each_channel_response(0, 6'd3);
    each_channel_response(2, 6'd2);
    each_channel_response(2, 6'd2);
    wait_lanes();
    each_channel_address(4, 32'h5000, 6'd5);
    each_channel_response(8, 6'd2);
    each_channel_response(2, 6'd5);
    wait_lanes();
    each_channel_address(4, 32'h6000, 6'd6);
    each_channel_response(4, 6'd6);
    wait_lanes();
    wait_core(50);
    flush_check();

    // The block reset with the ports idle clears what a bus reset leaves unanswered, so the first
    // address after it is quiet.
    each_channel_address(0, 32'h7000, 6'd7);
    wait_lanes();
    wait_core(50);
    fork
      reset_core(16, RELEASE_IDLE);
      reset_reg(8);
    join
    wait_ns(500.0);
    configure(standard_settings());
    each_channel_address(0, 32'h8000, 6'd8);
    each_channel_response(4, 6'd8);
    wait_lanes();
    wait_core(50);
    flush_check();
  endtask

  task automatic test_resets();
    settings_t s;
    int choice;
    quiet_across_resets();
    plan.profile = make_profile(10, 5, 10, 50, 3, 5);

    // each reset alone in mid-traffic, at its minimum length
    for (int kind = 0; kind < 3; kind++) begin
      tready_mode = 1;
      start_traffic(7);
      wait_ns(4000.0);
      case (kind)
        0: reset_core(16);
        1: reset_mac(16);
        default: reset_reg_during_read(8);
      endcase
      wait_ns(3000.0);
      if (kind == 2) configure(standard_settings());
      wait_ns(2000.0);
      stop_traffic();
      tready_mode = 0;
      flush_check();
    end

    // all together
    tready_mode = 1;
    start_traffic(7);
    wait_ns(4000.0);
    fork
      reset_core(16);
      reset_mac(16);
      reset_reg_then_read(8);
    join
    wait_ns(3000.0);
    configure(standard_settings());
    wait_ns(2000.0);
    stop_traffic();
    tready_mode = 0;
    flush_check();

    // from random start states
    for (int round = 0; round < 3; round++) begin
      random_settings(s);
      configure(s);
      plan.profile = make_profile($urandom_range(20, 2), 4, 20, 50, 4, 10);
      tready_mode = $urandom_range(4, 1);
      start_traffic(7);
      wait_ns(real'($urandom_range(8000, 3000)));
      choice = $urandom_range(7, 1);
      fork
        if (choice[0]) reset_core($urandom_range(24, 16));
        if (choice[1]) reset_mac($urandom_range(24, 16));
        if (choice[2]) reset_reg($urandom_range(12, 8));
      join
      wait_ns(3000.0);
      configure(standard_settings());
      plan.profile = make_profile(10, 5, 10, 50, 3, 5);
      wait_ns(3000.0);
      stop_traffic();
      tready_mode = 0;
      flush_check();
    end

    // in test mode, the MAC reset alone in mid-frame, then all together with a read raised at the release
    test_mode_resets();
    final_check();
  endtask

  // Test mode is switched only while every reset is high and settled, so that no internal reset moves.
  task automatic test_mode_resets();
    tready_mode = 1;
    start_traffic(7);
    wait_ns(4000.0);
    test_mode = 1;
    reset_mac(16);
    wait_ns(3000.0);
    fork
      reset_core(16);
      reset_mac(16);
      reset_reg_then_read(8);
    join
    wait_ns(100.0);
    test_mode = 0;
    wait_ns(3000.0);
    configure(standard_settings());
    wait_ns(2000.0);
    stop_traffic();
    tready_mode = 0;
    flush_check();
  endtask

  task automatic directed_events();
    push_address(0, 0, 2, 32'h4000_0100, 8'd0, 6'd1);
    push_address(0, 0, 4, 32'h4000_0F00, 8'd0, 6'd2);
    push_address(0, 1, 3, 32'h5000_0000, 8'd1, 6'd3);
    push_response(0, 0, 6, 6'd1, 2'd0, 1);
    push_address(1, 1, 1, 32'h4000_0200, 8'd2, 6'd4);
    push_response(1, 1, 5, 6'd4, 2'd0, 1);
    push_address(2, 0, 2, 32'h6000_0000, 8'd3, 6'd5);
    push_response(2, 0, 7, 6'd5, 2'd2, 1);
    wait_lanes();
    wait_core(60);
  endtask

  task automatic test_reset_settings();
    settings_t s;
    s = standard_settings();
    s.payload_limit = 9'd40;
    s.filter_base[0] = 32'h4000_0000;
    s.filter_limit[0] = 32'h4000_0FFF;
    s.filter_enable[0] = 1;
    configure(s);

    // core reset in each cycle of a settings transfer
    for (int k = 0; k < 24; k++) begin
      fork
        reg_write(REG_FILTER_LIMIT, (k % 2) ? 32'h4000_0FFF : 32'h4000_07FF);
        begin
          @(posedge reg_ack);
          wait_core(k);
          reset_core(16);
        end
      join
      wait_ns(2000.0);
      reg_write(REG_TIME_INTERVAL, 32'(200 + k));
      wait_settings();
      directed_events();
      flush_check();
    end

    // register reset in each cycle of a settings transfer
    for (int k = 0; k < 12; k++) begin
      fork
        reg_write(REG_PAYLOAD_LIMIT, 32'(30 + k));
        begin
          @(posedge reg_ack);
          repeat (k) @(negedge clk_reg);
          reset_reg_then_read(8);
        end
      join
      directed_events();
      s.payload_limit = 9'(30 + k);
      configure(s);
      directed_events();
      flush_check();
    end
    final_check();
  endtask

  task automatic test_reset_buffers();
    configure(standard_settings());
    for (int kind = 0; kind < 2; kind++) begin
      for (int k = 0; k < 40; k++) begin
        push_address(k % 3, 0, 0, 32'h2000_0000 + 32'(k * 64), 8'd0, 6'(k));
        push_address((k + 1) % 3, 1, 2, 32'h3000_0000 + 32'(k * 64), 8'd1, 6'(k));
        push_response((k + 2) % 3, 1, 4, 6'(k), 2'd0, 1);
        wait_lanes();
        wait_core(60);
        fork
          write_control(reg_image.control | CONTROL_FLUSH);
          begin
            @(posedge reg_ack);
            if (kind == 0) begin
              wait_core(k);
              reset_core(16);
            end else begin
              repeat (k) @(negedge clk_mac);
              reset_mac(16);
            end
          end
        join
        wait_ns(kind == 0 ? 1700.0 : 300.0);
        flush_check();
      end
    end
    reads_in_flight_resets();
    final_check();
  endtask

  // A backlog on one channel is read out one word a cycle once a frame buffer is free, so the
  // core reset lands while that FIFO has reads in flight.
  task automatic reads_in_flight_resets();
    int started;
    int waited;
    reg_write(REG_PAYLOAD_LIMIT, 32'd120);
    wait_settings();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_backlog(channel, 300);
      started = frames_started;
      tready_mode = 0;
      waited = 0;
      while (frames_started == started && waited < 2000) begin
        @(negedge clk_core);
        waited++;
      end
      if (frames_started == started) fail("no second frame started after fs_tready rose");
      wait_core($urandom_range(200, 20));
      reset_core(16);
      wait_ns(2500.0);
      for (int port = 0; port < PORTS; port++) begin
        push_address(port, 0, 2, 32'h2C00_0000 + 32'(port * 64), 8'd0, 6'(port));
        push_address(port, 1, 2, 32'h2C00_1000 + 32'(port * 64), 8'd0, 6'(port));
        push_response(port, 0, 6, 6'(port), 2'd0, 1);
        push_response(port, 1, 6, 6'(port), 2'd0, 1);
      end
      wait_lanes();
      wait_core(60);
      flush_check();
    end
    reg_write(REG_PAYLOAD_LIMIT, 32'd371);
    wait_settings();
  endtask

  // start and watchdog
  initial begin
    errors = 0;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    sb = new();
    plan = new();
    void'($value$plusargs("trace=%d", sb.trace_channel));
    reg_image = reset_settings();
    watchdog_ns = 2.0e6;

    test_mode = 0;
    rst_core_n = 1;
    rst_mac_n = 1;
    rst_reg_n = 1;
    #0.5;
    rst_core_n = 0;
    rst_mac_n = 0;
    rst_reg_n = 0;
    #400.0;
    @(negedge clk_reg);
    rst_reg_n = 1;
    @(negedge clk_mac);
    rst_mac_n = 1;
    @(negedge clk_core);
    rst_core_n = 1;
    wait_ns(500.0);
    begin
      logic [31:0] value;
      reg_read(REG_STATUS, value);
      if (value[11:8] < 2 || value[11:8] > 8) fail($sformatf("STATUS.HIST_DEPTH reads %0d", value[11:8]));
      else history_depth = value[11:8];
      // two clk_reg cycles of the acknowledge crossing, and the core's own synchronizer
      sb.flushes.slack = int'(40.0 / core_period) + 3;
      sb.history_depth = (history_depth == 0) ? 4 : history_depth;
      if (value[31:24] != 8'd1) fail($sformatf("STATUS.VERSION reads %0d", value[31:24]));
    end

    case (test_name)
      "workload": test_workload();
      "stream": test_stream();
      "regs": test_regs();
      "overflow": test_overflow();
      "records": test_records();
      "filters": test_filters();
      "flush": test_flush();
      "stall": test_stall();
      "resets": test_resets();
      "reset_settings": test_reset_settings();
      "reset_buffers": test_reset_buffers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #1.0;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  always @(posedge clk_core) begin
    if (errors > error_limit) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  end

endmodule
