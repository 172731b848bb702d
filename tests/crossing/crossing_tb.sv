`timescale 1ns/1ps

module crossing_tb;

  localparam logic [7:0]  REG_CONTROL       = 8'h00;
  localparam logic [7:0]  REG_PAYLOAD_LIMIT = 8'h02;
  localparam logic [31:0] CONTROL_TRACE     = 32'h0007_3F01;
  localparam logic [31:0] CONTROL_FLUSH     = 32'h0000_0002;
  localparam logic [31:0] FRAME_LIMIT       = 32'd8;

  localparam realtime CORE_PERIOD = 8.695;
  localparam realtime MAC_PERIOD  = 8.0;
  localparam realtime REG_PERIOD  = 20.0;

  localparam int CONFIGURATION = 0;
  localparam int STATUS        = 1;
  localparam int BUFFERS       = 2;

  localparam int RESET_CORE = 0;
  localparam int RESET_MAC  = 1;
  localparam int RESET_REG  = 2;

  string crossing_name [3] = '{"configuration", "status", "buffers"};
  string reset_name [3]    = '{"rst_core_n", "rst_mac_n", "rst_reg_n"};
  string clock_name [3]    = '{"clk_core", "clk_mac", "clk_reg"};
  string trigger_name [3]  = '{"reg_ack of the PAYLOAD_LIMIT write", "the rise of status_request",
                               "reg_ack of the flush write"};

  // clocks
  logic clk_core = 1'b0;
  logic clk_mac  = 1'b0;
  logic clk_reg  = 1'b0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(MAC_PERIOD / 2.0) clk_mac = ~clk_mac;
  always #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;

  // ports, the cpu read address lane alone carries traffic
  logic        arvalid    = 1'b0;
  logic        arready    = 1'b0;
  logic [31:0] araddr     = '0;
  logic        rst_core_n = 1'b0;
  logic        rst_mac_n  = 1'b0;
  logic        rst_reg_n  = 1'b0;
  logic        reg_req    = 1'b0;
  logic        reg_we     = 1'b0;
  logic [7:0]  reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [31:0] fs_tdata;
  logic        fs_tvalid;
  logic        fs_tlast;
  logic [7:0]  scan_out;

  btu dut (
    .snp_cpu_arvalid (arvalid),
    .snp_cpu_arready (arready),
    .snp_cpu_araddr  (araddr),
    .snp_cpu_arlen   (8'd0),
    .snp_cpu_arid    (6'd1),
    .snp_cpu_rvalid  (1'b0),
    .snp_cpu_rready  (1'b0),
    .snp_cpu_rid     (6'd0),
    .snp_cpu_rresp   (2'd0),
    .snp_cpu_rlast   (1'b0),
    .snp_cpu_awvalid (1'b0),
    .snp_cpu_awready (1'b0),
    .snp_cpu_awaddr  (32'd0),
    .snp_cpu_awlen   (8'd0),
    .snp_cpu_awid    (6'd0),
    .snp_cpu_bvalid  (1'b0),
    .snp_cpu_bready  (1'b0),
    .snp_cpu_bid     (6'd0),
    .snp_cpu_bresp   (2'd0),
    .snp_dsp_arvalid (1'b0),
    .snp_dsp_arready (1'b0),
    .snp_dsp_araddr  (32'd0),
    .snp_dsp_arlen   (8'd0),
    .snp_dsp_arid    (6'd0),
    .snp_dsp_rvalid  (1'b0),
    .snp_dsp_rready  (1'b0),
    .snp_dsp_rid     (6'd0),
    .snp_dsp_rresp   (2'd0),
    .snp_dsp_rlast   (1'b0),
    .snp_dsp_awvalid (1'b0),
    .snp_dsp_awready (1'b0),
    .snp_dsp_awaddr  (32'd0),
    .snp_dsp_awlen   (8'd0),
    .snp_dsp_awid    (6'd0),
    .snp_dsp_bvalid  (1'b0),
    .snp_dsp_bready  (1'b0),
    .snp_dsp_bid     (6'd0),
    .snp_dsp_bresp   (2'd0),
    .snp_mot_arvalid (1'b0),
    .snp_mot_arready (1'b0),
    .snp_mot_araddr  (32'd0),
    .snp_mot_arlen   (8'd0),
    .snp_mot_arid    (6'd0),
    .snp_mot_rvalid  (1'b0),
    .snp_mot_rready  (1'b0),
    .snp_mot_rid     (6'd0),
    .snp_mot_rresp   (2'd0),
    .snp_mot_rlast   (1'b0),
    .snp_mot_awvalid (1'b0),
    .snp_mot_awready (1'b0),
    .snp_mot_awaddr  (32'd0),
    .snp_mot_awlen   (8'd0),
    .snp_mot_awid    (6'd0),
    .snp_mot_bvalid  (1'b0),
    .snp_mot_bready  (1'b0),
    .snp_mot_bid     (6'd0),
    .snp_mot_bresp   (2'd0),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_mac         (clk_mac),
    .rst_mac_n       (rst_mac_n),
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .fs_tdata        (fs_tdata),
    .fs_tvalid       (fs_tvalid),
    .fs_tlast        (fs_tlast),
    .fs_tready       (1'b1),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // held data of each crossing, and whether the other side can still sample it
  // The other side samples through its synchronizer, so the level itself, both synchronizer stages
  // and the synchronized level all count.
  logic [536:0] configuration_held;
  logic [127:0] status_held;
  logic [1:0][10:0] buffer_held;
  logic configuration_exposed;
  logic status_exposed;
  logic [1:0] buffer_exposed;

  assign configuration_held = {dut.u_regs.hold_trace_enable, dut.u_regs.hold_channel_enable,
                               dut.u_regs.hold_response_enable, dut.u_regs.hold_filter_base,
                               dut.u_regs.hold_filter_limit, dut.u_regs.hold_filter_enable,
                               dut.u_regs.hold_payload_limit, dut.u_regs.hold_time_interval,
                               dut.u_regs.hold_mac_destination, dut.u_regs.hold_mac_source,
                               dut.u_regs.hold_ethertype};
  assign configuration_exposed = dut.u_regs.config_request | dut.u_config.u_sync_reg.first_stage[2]
                               | dut.u_config.config_request_seen;

  assign status_held    = {dut.u_config.status_drop_count, dut.u_config.status_frame_count};
  assign status_exposed = dut.u_config.status_ack | dut.u_regs.u_sync_core.first_stage[0]
                        | dut.u_regs.status_ack_seen;

  assign buffer_held[0]  = {dut.u_packer.buffer_length_0, dut.u_packer.buffer_sequence_0};
  assign buffer_held[1]  = {dut.u_packer.buffer_length_1, dut.u_packer.buffer_sequence_1};
  assign buffer_exposed  = dut.u_packer.buffer_full | dut.u_frame_out.u_sync_core.first_stage
                         | dut.u_frame_out.full_seen;

  int    errors = 0;
  string trial_text = "before the first trial";
  int    current_reset = RESET_CORE;
  int    changes [3][3]   = '{default: '{default: 0}};
  int    trials [3][3]    = '{default: '{default: 0}};
  int    in_window [3][3] = '{default: '{default: 0}};
  int    violations [3][3] = '{default: '{default: 0}};

  function automatic void error(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %s, %s", message, trial_text);
    end
  endfunction

  // Each check reads the values just before a clock edge, so a load at edge k shows as a
  // difference at edge k + 1 and is judged by the exposure read at edge k.
  logic [536:0]     configuration_before;
  logic             configuration_exposed_before;
  logic [127:0]     status_before;
  logic             status_exposed_before;
  logic [1:0][10:0] buffer_before;
  logic [1:0]       buffer_exposed_before;
  bit               sampled = 1'b0;

  always @(posedge clk_reg) begin
    if (sampled && configuration_held != configuration_before) begin
      changes[CONFIGURATION][current_reset]++;
      if (configuration_exposed_before) begin
        violations[CONFIGURATION][current_reset]++;
        error($sformatf("configuration: u_regs.hold_* changed at the clk_reg edge of %0.3f ns while the core could load them",
                        $realtime - REG_PERIOD));
      end
    end
    configuration_before = configuration_held;
    configuration_exposed_before = configuration_exposed;
  end

  always @(posedge clk_core) begin
    if (sampled && status_held != status_before) begin
      changes[STATUS][current_reset]++;
      if (status_exposed_before) begin
        violations[STATUS][current_reset]++;
        error($sformatf("status: u_config.status_* changed at the clk_core edge of %0.3f ns while the register side could copy them",
                        $realtime - CORE_PERIOD));
      end
    end
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (sampled && buffer_held[buffer] != buffer_before[buffer]) begin
        changes[BUFFERS][current_reset]++;
        if (buffer_exposed_before[buffer]) begin
          violations[BUFFERS][current_reset]++;
          error($sformatf("buffers: u_packer.buffer_length_%0d or buffer_sequence_%0d changed at the clk_core edge of %0.3f ns while the output could take them",
                          buffer, buffer, $realtime - CORE_PERIOD));
        end
      end
    end
    status_before = status_held;
    status_exposed_before = status_exposed;
    buffer_before = buffer_held;
    buffer_exposed_before = buffer_exposed;
  end

  // register port, four-phase, with a bound in case a reset swallows the acknowledge
  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    int waited;

    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (!reg_ack && waited < 100);
    if (!reg_ack) begin
      error($sformatf("register write to 0x%02h was never acknowledged", address));
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack && waited < 100);
    if (reg_ack) begin
      error($sformatf("reg_ack of the write to 0x%02h never fell", address));
    end
  endtask

  // one read address handshake, which makes one record after the time record
  task automatic handshake(input logic [31:0] address);
    @(negedge clk_core);
    arvalid = 1'b1;
    arready = 1'b1;
    araddr = address;
    @(negedge clk_core);
    arvalid = 1'b0;
    arready = 1'b0;
  endtask

  task automatic pulse_reset(input int reset);
    case (reset)
      RESET_CORE: begin
        rst_core_n = 1'b0;
        #(16 * CORE_PERIOD);
        rst_core_n = 1'b1;
      end
      RESET_MAC: begin
        rst_mac_n = 1'b0;
        #(16 * MAC_PERIOD);
        rst_mac_n = 1'b1;
      end
      default: begin
        rst_reg_n = 1'b0;
        #(8 * REG_PERIOD);
        rst_reg_n = 1'b1;
      end
    endcase
  endtask

  function automatic bit exposed(input int crossing);
    case (crossing)
      CONFIGURATION: return configuration_exposed;
      STATUS:        return status_exposed;
      default:       return |buffer_exposed;
    endcase
  endfunction

  task automatic reset_after(input int crossing, input int reset, input int cycles, input realtime phase);
    realtime period;

    period = (reset == RESET_CORE) ? CORE_PERIOD : (reset == RESET_MAC) ? MAC_PERIOD : REG_PERIOD;
    trial_text = $sformatf("%s asserted %0d %s cycles and %0.1f ns after %s at %0.3f ns", reset_name[reset],
                           cycles, clock_name[reset], phase, trigger_name[crossing], $realtime);
    #(cycles * period + phase);
    trials[crossing][reset]++;
    if (exposed(crossing)) begin
      in_window[crossing][reset]++;
    end
    pulse_reset(reset);
  endtask

  // settings that the trials need, written again after a register reset
  bit registers_reset = 1'b1;
  int payload_toggle = 0;

  task automatic prepare();
    if (registers_reset) begin
      register_write(REG_CONTROL, CONTROL_TRACE);
      register_write(REG_PAYLOAD_LIMIT, FRAME_LIMIT);
      registers_reset = 1'b0;
    end
  endtask

  // every handshake idle and the core tracing again, or the trial did not recover
  task automatic settle();
    int waited;

    waited = 0;
    while (waited < 1000 && !(dut.u_config.settings_loaded && !dut.u_regs.config_request
                              && !dut.u_config.config_ack && dut.u_packer.buffer_full == 2'b00
                              && dut.u_packer.draining == 2'b00 && !fs_tvalid)) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited == 1000) begin
      error("the handshakes did not go idle within 1000 clk_core cycles");
    end
    repeat (20) @(negedge clk_reg);
  endtask

  // a frame on the stream, so that the frame count and the buffer lengths move
  task automatic frame(input int records);
    for (int record = 0; record < records; record++) begin
      handshake(32'h4000_0000 + 32'(record) * 32'h1_0000);
    end
    repeat (12) @(negedge clk_core);
    register_write(REG_CONTROL, CONTROL_TRACE | CONTROL_FLUSH);
  endtask

  task automatic trial(input int crossing, input int reset, input int cycles, input realtime phase);
    current_reset = reset;
    trial_text = $sformatf("%s trial for %s at %0d cycles, before its reset", crossing_name[crossing],
                           reset_name[reset], cycles);
    prepare();
    case (crossing)
      CONFIGURATION: begin
        payload_toggle++;
        fork
          register_write(REG_PAYLOAD_LIMIT, 32'h08C ^ 32'(payload_toggle % 2));
          begin
            @(posedge reg_ack);
            reset_after(crossing, reset, cycles, phase);
          end
        join
      end
      STATUS: begin
        frame(1);
        settle();
        @(posedge dut.u_regs.status_request);
        reset_after(crossing, reset, cycles, phase);
      end
      default: begin
        handshake(32'h5000_0000 + 32'(cycles) * 32'h100);
        if (cycles % 2 == 1) begin
          handshake(32'h6000_0000);
        end
        repeat (12) @(negedge clk_core);
        fork
          register_write(REG_CONTROL, CONTROL_TRACE | CONTROL_FLUSH);
          begin
            @(posedge reg_ack);
            reset_after(crossing, reset, cycles, phase);
          end
        join
      end
    endcase
    if (reset == RESET_REG) begin
      registers_reset = 1'b1;
    end
    settle();
  endtask

  // watchdog
  initial begin
    #20ms;
    $fatal(1, "FAIL crossing reset: the bench did not finish");
  end

  initial begin
    realtime core_phases [2] = '{0.9, 3.7};
    realtime mac_phases [2]  = '{1.1, 5.3};
    realtime reg_phases [4]  = '{1.3, 6.1, 12.0, 16.7};

    repeat (20) @(posedge clk_reg);
    rst_core_n = 1'b1;
    rst_mac_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    sampled = 1'b1;
    prepare();
    settle();

    // configuration: from the write to the acknowledge seen low, about 7 clk_reg cycles
    for (int cycles = 0; cycles < 12; cycles++) begin
      foreach (reg_phases[p]) begin
        trial(CONFIGURATION, RESET_REG, cycles, reg_phases[p]);
      end
    end
    for (int cycles = 0; cycles < 28; cycles++) begin
      foreach (core_phases[p]) begin
        trial(CONFIGURATION, RESET_CORE, cycles, core_phases[p]);
      end
    end

    // status: one loop of request and acknowledge is about 15 clk_core cycles
    for (int cycles = 0; cycles < 28; cycles++) begin
      foreach (core_phases[p]) begin
        trial(STATUS, RESET_CORE, cycles, core_phases[p]);
      end
    end
    for (int cycles = 0; cycles < 12; cycles++) begin
      foreach (reg_phases[p]) begin
        trial(STATUS, RESET_REG, cycles, reg_phases[p]);
      end
    end

    // buffers: from the flush write to the buffer taken back, about 32 clk_core cycles
    for (int cycles = 0; cycles < 40; cycles++) begin
      foreach (core_phases[p]) begin
        trial(BUFFERS, RESET_CORE, cycles, core_phases[p]);
      end
    end
    for (int cycles = 0; cycles < 40; cycles++) begin
      foreach (mac_phases[p]) begin
        trial(BUFFERS, RESET_MAC, cycles, mac_phases[p]);
      end
    end

    // results
    trial_text = "over all trials";
    $display("crossing       reset       trials  in window  changes  violations");
    for (int crossing = 0; crossing < 3; crossing++) begin
      for (int reset = 0; reset < 3; reset++) begin
        if (trials[crossing][reset] == 0) begin
          continue;
        end
        $display("%-14s %-11s %6d %10d %8d %11d", crossing_name[crossing], reset_name[reset],
                 trials[crossing][reset], in_window[crossing][reset], changes[crossing][reset],
                 violations[crossing][reset]);
        if (in_window[crossing][reset] == 0) begin
          error($sformatf("%s: no %s asserted while the other side could sample", crossing_name[crossing],
                          reset_name[reset]));
        end
        if (changes[crossing][reset] < 10) begin
          error($sformatf("%s: held data changed only %0d times in the %s trials", crossing_name[crossing],
                          changes[crossing][reset], reset_name[reset]));
        end
      end
    end

    if (errors != 0) begin
      $fatal(1, "FAIL crossing reset: %0d errors", errors);
    end
    $display("PASS crossing reset: no held data changed while the other side could sample it");
    $finish;
  end

endmodule
