`timescale 1ns/1ps

module latency_tb;

  localparam int          LIMIT         = 8;
  localparam int          ROUNDS        = 600;
  localparam logic [7:0]  REG_CONTROL   = 8'h00;
  localparam logic [7:0]  REG_STATUS    = 8'h01;
  localparam logic [7:0]  REG_INTERVAL  = 8'h03;
  localparam logic [7:0]  REG_DROPS     = 8'h30;
  localparam logic [31:0] CONTROL_TRACE = 32'h0007_3F01;
  localparam logic [31:0] TIME_INTERVAL = 32'd4;

  localparam logic [31:0] CONTROL_ENABLE   = 32'h0000_0001;
  localparam logic [31:0] CONTROL_CHANNELS = 32'h0000_3F00;
  localparam int          TRAIN_PERIOD     = 8;
  localparam int          FALL_TRIALS      = 64;

  localparam int KIND_HIT      = 0;
  localparam int KIND_MISS     = 1;
  localparam int KIND_RESPONSE = 2;
  localparam int KIND_TIME     = 3;

  string channel_name [6] = '{"cpu_rd", "cpu_wr", "dsp_rd", "dsp_wr", "mot_rd", "mot_wr"};
  string kind_name [6]    = '{"hit", "miss", "response", "hit after time", "miss after time",
                              "response after time"};

  // clocks
  logic clk_core = 1'b0;
  logic clk_mac  = 1'b0;
  logic clk_reg  = 1'b0;

  always #4.3475 clk_core = ~clk_core;
  always #4.0    clk_mac  = ~clk_mac;
  always #10.0   clk_reg  = ~clk_reg;

  // snoop ports, index 0 cpu, 1 dsp, 2 mot
  logic [2:0]       arvalid = '0;
  logic [2:0]       arready = '0;
  logic [2:0][31:0] araddr  = '0;
  logic [2:0][7:0]  arlen   = '0;
  logic [2:0][5:0]  arid    = '0;
  logic [2:0]       rvalid  = '0;
  logic [2:0]       rready  = '0;
  logic [2:0][5:0]  rid     = '0;
  logic [2:0][1:0]  rresp   = '0;
  logic [2:0]       rlast   = '0;
  logic [2:0]       awvalid = '0;
  logic [2:0]       awready = '0;
  logic [2:0][31:0] awaddr  = '0;
  logic [2:0][7:0]  awlen   = '0;
  logic [2:0][5:0]  awid    = '0;
  logic [2:0]       bvalid  = '0;
  logic [2:0]       bready  = '0;
  logic [2:0][5:0]  bid     = '0;
  logic [2:0][1:0]  bresp   = '0;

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
    .snp_cpu_arvalid (arvalid[0]),
    .snp_cpu_arready (arready[0]),
    .snp_cpu_araddr  (araddr[0]),
    .snp_cpu_arlen   (arlen[0]),
    .snp_cpu_arid    (arid[0]),
    .snp_cpu_rvalid  (rvalid[0]),
    .snp_cpu_rready  (rready[0]),
    .snp_cpu_rid     (rid[0]),
    .snp_cpu_rresp   (rresp[0]),
    .snp_cpu_rlast   (rlast[0]),
    .snp_cpu_awvalid (awvalid[0]),
    .snp_cpu_awready (awready[0]),
    .snp_cpu_awaddr  (awaddr[0]),
    .snp_cpu_awlen   (awlen[0]),
    .snp_cpu_awid    (awid[0]),
    .snp_cpu_bvalid  (bvalid[0]),
    .snp_cpu_bready  (bready[0]),
    .snp_cpu_bid     (bid[0]),
    .snp_cpu_bresp   (bresp[0]),
    .snp_dsp_arvalid (arvalid[1]),
    .snp_dsp_arready (arready[1]),
    .snp_dsp_araddr  (araddr[1]),
    .snp_dsp_arlen   (arlen[1]),
    .snp_dsp_arid    (arid[1]),
    .snp_dsp_rvalid  (rvalid[1]),
    .snp_dsp_rready  (rready[1]),
    .snp_dsp_rid     (rid[1]),
    .snp_dsp_rresp   (rresp[1]),
    .snp_dsp_rlast   (rlast[1]),
    .snp_dsp_awvalid (awvalid[1]),
    .snp_dsp_awready (awready[1]),
    .snp_dsp_awaddr  (awaddr[1]),
    .snp_dsp_awlen   (awlen[1]),
    .snp_dsp_awid    (awid[1]),
    .snp_dsp_bvalid  (bvalid[1]),
    .snp_dsp_bready  (bready[1]),
    .snp_dsp_bid     (bid[1]),
    .snp_dsp_bresp   (bresp[1]),
    .snp_mot_arvalid (arvalid[2]),
    .snp_mot_arready (arready[2]),
    .snp_mot_araddr  (araddr[2]),
    .snp_mot_arlen   (arlen[2]),
    .snp_mot_arid    (arid[2]),
    .snp_mot_rvalid  (rvalid[2]),
    .snp_mot_rready  (rready[2]),
    .snp_mot_rid     (rid[2]),
    .snp_mot_rresp   (rresp[2]),
    .snp_mot_rlast   (rlast[2]),
    .snp_mot_awvalid (awvalid[2]),
    .snp_mot_awready (awready[2]),
    .snp_mot_awaddr  (awaddr[2]),
    .snp_mot_awlen   (awlen[2]),
    .snp_mot_awid    (awid[2]),
    .snp_mot_bvalid  (bvalid[2]),
    .snp_mot_bready  (bready[2]),
    .snp_mot_bid     (bid[2]),
    .snp_mot_bresp   (bresp[2]),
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

  // SRAM write port of each trace FIFO
  logic [5:0]       sram_write;
  logic [5:0][31:0] sram_data;

  assign sram_write[0] = dut.u_fifo_cpu_rd.u_sram.u_macro.A_MEN & dut.u_fifo_cpu_rd.u_sram.u_macro.A_WEN;
  assign sram_write[1] = dut.u_fifo_cpu_wr.u_sram.u_macro.A_MEN & dut.u_fifo_cpu_wr.u_sram.u_macro.A_WEN;
  assign sram_write[2] = dut.u_fifo_dsp_rd.u_sram.u_macro.A_MEN & dut.u_fifo_dsp_rd.u_sram.u_macro.A_WEN;
  assign sram_write[3] = dut.u_fifo_dsp_wr.u_sram.u_macro.A_MEN & dut.u_fifo_dsp_wr.u_sram.u_macro.A_WEN;
  assign sram_write[4] = dut.u_fifo_mot_rd.u_sram.u_macro.A_MEN & dut.u_fifo_mot_rd.u_sram.u_macro.A_WEN;
  assign sram_write[5] = dut.u_fifo_mot_wr.u_sram.u_macro.A_MEN & dut.u_fifo_mot_wr.u_sram.u_macro.A_WEN;

  assign sram_data[0] = dut.u_fifo_cpu_rd.u_sram.u_macro.A_DIN;
  assign sram_data[1] = dut.u_fifo_cpu_wr.u_sram.u_macro.A_DIN;
  assign sram_data[2] = dut.u_fifo_dsp_rd.u_sram.u_macro.A_DIN;
  assign sram_data[3] = dut.u_fifo_dsp_wr.u_sram.u_macro.A_DIN;
  assign sram_data[4] = dut.u_fifo_mot_rd.u_sram.u_macro.A_DIN;
  assign sram_data[5] = dut.u_fifo_mot_wr.u_sram.u_macro.A_DIN;

  // handshakes waiting for their record, in clk_core edges
  localparam int PENDING = 16;

  int unsigned core_edge = 0;
  int unsigned last_handshake_edge = 0;
  bit          enable_fall = 1'b0;
  bit          load_seen = 1'b0;
  int unsigned load_edge = 0;
  int unsigned pending_edge [6][PENDING];
  bit          pending_response [6][PENDING];
  int          pending_head [6]  = '{default: 0};
  int          pending_count [6] = '{default: 0};

  // record being written into each FIFO
  int          words_left [6]    = '{default: 0};
  int          record_kind [6]   = '{default: 0};
  bit          after_time [6]    = '{default: 1'b0};

  // latency per channel and kind
  int          record_count [6][6] = '{default: '{default: 0}};
  int          latency_min [6][6]  = '{default: '{default: 1000}};
  int          latency_max [6][6]  = '{default: '{default: 0}};
  int          errors = 0;

  function automatic void error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s at core edge %0d", message, core_edge);
    end
  endfunction

  function automatic void handshake(input int channel, input bit response);
    int slot;

    if (pending_count[channel] == PENDING) begin
      error($sformatf("%s: more than %0d handshakes without a record", channel_name[channel], PENDING));
      return;
    end
    slot = (pending_head[channel] + pending_count[channel]) % PENDING;
    pending_edge[channel][slot] = core_edge;
    pending_response[channel][slot] = response;
    pending_count[channel]++;
    last_handshake_edge = core_edge;
  endfunction

  function automatic void record_written(input int channel);
    int unsigned edge_of_handshake;
    bit          response;
    int          latency;
    int          category;

    if (record_kind[channel] == KIND_TIME) begin
      if (after_time[channel]) begin
        error($sformatf("%s: two time records in a row", channel_name[channel]));
      end
      after_time[channel] = 1'b1;
      return;
    end
    if (pending_count[channel] == 0) begin
      error($sformatf("%s: record without a handshake", channel_name[channel]));
      return;
    end
    edge_of_handshake = pending_edge[channel][pending_head[channel]];
    response = pending_response[channel][pending_head[channel]];
    pending_head[channel] = (pending_head[channel] + 1) % PENDING;
    pending_count[channel]--;
    if (response != (record_kind[channel] == KIND_RESPONSE)) begin
      error($sformatf("%s: %s record for %s handshake", channel_name[channel],
                      kind_name[record_kind[channel]], response ? "a response" : "an address"));
    end

    latency = int'(core_edge - edge_of_handshake);
    category = record_kind[channel] + (after_time[channel] ? 3 : 0);
    after_time[channel] = 1'b0;
    record_count[channel][category]++;
    if (latency < latency_min[channel][category]) begin
      latency_min[channel][category] = latency;
    end
    if (latency > latency_max[channel][category]) begin
      latency_max[channel][category] = latency;
    end
    if (latency > LIMIT) begin
      error($sformatf("%s: %s record in the SRAM %0d edges after its handshake", channel_name[channel],
                      kind_name[category], latency));
    end
  endfunction

  // Handshakes and SRAM writes are sampled at the same edge and numbered alike. Edge 0 of a
  // record is the edge at which the handshake is sampled, and the record is in the SRAM at the edge
  // at which the macro samples the write of its last word.
  always @(posedge clk_core) begin
    for (int port = 0; port < 3; port++) begin
      if (arvalid[port] && arready[port]) begin
        handshake(2 * port, 1'b0);
      end
      if (rvalid[port] && rready[port] && (rlast[port] || rresp[port] != 2'b00)) begin
        handshake(2 * port, 1'b1);
      end
      if (awvalid[port] && awready[port]) begin
        handshake(2 * port + 1, 1'b0);
      end
      if (bvalid[port] && bready[port]) begin
        handshake(2 * port + 1, 1'b1);
      end
    end

    for (int channel = 0; channel < 6; channel++) begin
      if (sram_write[channel]) begin
        if (words_left[channel] == 0) begin
          if (int'(sram_data[channel][31:29]) != channel) begin
            error($sformatf("%s: word 0 names channel %0d", channel_name[channel], sram_data[channel][31:29]));
          end
          record_kind[channel] = int'(sram_data[channel][28:27]);
          words_left[channel] = int'(sram_data[channel][26:25]);
          if (words_left[channel] == 0) begin
            error($sformatf("%s: word 0 gives no words", channel_name[channel]));
            words_left[channel] = 1;
          end
        end
        words_left[channel]--;
        if (words_left[channel] == 0) begin
          record_written(channel);
        end
      end
    end

    if (dut.settings_load) begin
      load_seen = 1'b1;
      load_edge = core_edge;
    end

    core_edge++;
  end

  // register port, four-phase
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    do @(negedge clk_reg); while (!reg_ack);
    read_data = reg_rdata;
    reg_req = 1'b0;
    do @(negedge clk_reg); while (reg_ack);
  endtask

  // one handshake on a channel, driven from a falling edge of clk_core
  logic [5:0][31:0] last_address = '0;
  logic [5:0][7:0]  last_length  = '0;

  task automatic start_handshake(input int channel);
    int          port;
    bit          write_channel;
    bit          response;
    logic [31:0] address;
    logic [7:0]  length;

    port = channel / 2;
    write_channel = channel % 2 == 1;
    response = $urandom_range(0, 9) < 4;

    // near the channel's last address and of equal length, or anywhere
    if ($urandom_range(0, 2) != 0) begin
      address = last_address[channel] + 32'($urandom_range(0, 255)) - 32'd128;
      length = last_length[channel];
    end else begin
      address = $urandom;
      length = 8'($urandom_range(0, 255));
    end

    if (!write_channel && !response) begin
      arvalid[port] = 1'b1;
      arready[port] = 1'b1;
      araddr[port] = address;
      arlen[port] = length;
      arid[port] = 6'($urandom);
    end else if (!write_channel) begin
      rvalid[port] = 1'b1;
      rready[port] = 1'b1;
      rid[port] = 6'($urandom);
      rlast[port] = $urandom_range(0, 4) != 0;
      rresp[port] = $urandom_range(0, 2) == 0 ? 2'($urandom) : 2'b00;
    end else if (!response) begin
      awvalid[port] = 1'b1;
      awready[port] = 1'b1;
      awaddr[port] = address;
      awlen[port] = length;
      awid[port] = 6'($urandom);
    end else begin
      bvalid[port] = 1'b1;
      bready[port] = 1'b1;
      bid[port] = 6'($urandom);
      bresp[port] = 2'($urandom);
    end

    if (!response) begin
      last_address[channel] = address;
      last_length[channel] = length;
    end
  endtask

  task automatic end_handshakes();
    arvalid = '0;
    arready = '0;
    rvalid = '0;
    rready = '0;
    awvalid = '0;
    awready = '0;
    bvalid = '0;
    bready = '0;
  endtask

  // Every round starts a handshake on some channels in one cycle. The pause after it is long
  // enough for a three-word record, so every event finds its queue empty and its serializer idle.
  // Longer pauses give the delta words of hit, miss and response records.
  task automatic traffic();
    int pause;

    for (int round = 0; round < ROUNDS; round++) begin
      @(negedge clk_core);
      for (int channel = 0; channel < 6; channel++) begin
        if ($urandom_range(0, 9) < 7) begin
          start_handshake(channel);
        end
      end
      @(negedge clk_core);
      end_handshakes();

      if (round == ROUNDS / 2) begin
        pause = 33000;
      end else if (round % 40 == 39) begin
        pause = 600;
      end else if (round % 10 == 9) begin
        pause = 80;
      end else begin
        pause = $urandom_range(12, 24);
      end
      repeat (pause) @(negedge clk_core);
    end
  endtask

  // enable falls at each distance from the last handshake of a train
  // The train stops at the settings load, so that every handshake is traced. With an interval of 1
  // every event carries a time record, which the compressor may still be coding when the enable falls.
  int fall_count [TRAIN_PERIOD] = '{default: 0};

  task automatic train(input int delay);
    repeat (delay) @(negedge clk_core);
    forever begin
      @(negedge clk_core);
      if (load_seen || dut.settings_load) break;
      for (int channel = 0; channel < 6; channel++) begin
        start_handshake(channel);
      end
      @(negedge clk_core);
      end_handshakes();
      for (int pause = 0; pause < TRAIN_PERIOD - 2 && !(load_seen || dut.settings_load); pause++) begin
        @(negedge clk_core);
      end
    end
  endtask

  task automatic falls();
    logic [31:0] read_data;
    logic [31:0] control;
    int unsigned first_edge;
    int unsigned distance;

    register_access(1'b1, REG_INTERVAL, 32'd1, read_data);
    for (int trial = 0; trial < FALL_TRIALS; trial++) begin
      register_access(1'b1, REG_CONTROL, CONTROL_TRACE, read_data);
      do begin
        register_access(1'b0, REG_STATUS, '0, read_data);
      end while (read_data[1]);
      repeat (20) @(negedge clk_core);

      if ((trial / TRAIN_PERIOD) % 2 == 0) begin
        control = CONTROL_TRACE & ~CONTROL_CHANNELS;
      end else begin
        control = CONTROL_TRACE & ~CONTROL_ENABLE;
      end
      load_seen = 1'b0;
      first_edge = core_edge;
      fork
        register_access(1'b1, REG_CONTROL, control, read_data);
        train(trial % TRAIN_PERIOD);
      join
      wait (load_seen);
      if (last_handshake_edge >= first_edge && load_edge > last_handshake_edge) begin
        distance = load_edge - last_handshake_edge - 1;
        if (distance < TRAIN_PERIOD) begin
          fall_count[distance]++;
        end
      end
      repeat (40) @(negedge clk_core);
    end

    for (int distance = 0; distance < TRAIN_PERIOD; distance++) begin
      $display("enable falls %0d cycles after the last handshake: %0d", distance, fall_count[distance]);
      if (fall_count[distance] == 0) begin
        error($sformatf("no enable fall %0d cycles after the last handshake", distance));
      end
    end
  endtask

  // watchdog
  initial begin
    #5ms;
    $fatal(1, "FAIL record latency: the bench did not finish");
  end

  int unsigned seed = 1;

  initial begin
    logic [31:0] read_data;
    bit          channel_missing;

    void'($value$plusargs("seed=%d", seed));
    enable_fall = $test$plusargs("enable_fall");
    void'($urandom(seed));

    // resets
    repeat (20) @(posedge clk_reg);
    rst_core_n = 1'b1;
    rst_mac_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) @(posedge clk_reg);

    // settings, then wait until the core has loaded them
    register_access(1'b1, REG_INTERVAL, TIME_INTERVAL, read_data);
    register_access(1'b1, REG_CONTROL, CONTROL_TRACE, read_data);
    do begin
      register_access(1'b0, REG_STATUS, '0, read_data);
    end while (read_data[1]);
    repeat (10) @(posedge clk_core);

    if (enable_fall) begin
      falls();
    end else begin
      traffic();
    end
    repeat (100) @(posedge clk_core);

    // every handshake must have its record and nothing may have been dropped
    for (int channel = 0; channel < 6; channel++) begin
      if (pending_count[channel] != 0) begin
        error($sformatf("%s: %0d handshakes without a record", channel_name[channel],
                        pending_count[channel]));
      end
      register_access(1'b0, REG_DROPS + 8'(channel), '0, read_data);
      if (read_data[15:0] != 16'd0) begin
        error($sformatf("%s: %0d events dropped", channel_name[channel], read_data[15:0]));
      end
    end

    // results
    $display("channel  kind                 records  min  max");
    for (int channel = 0; channel < 6; channel++) begin
      channel_missing = 1'b1;
      for (int category = 0; category < 6; category++) begin
        if (record_count[channel][category] == 0) begin
          // a time record clears the history, so the address after it is always a miss, and in
          // the enable-fall run every record follows one
          if (category != KIND_HIT + 3 && !(enable_fall && category < 3)) begin
            error($sformatf("%s: no %s record", channel_name[channel], kind_name[category]));
          end
          continue;
        end
        channel_missing = 1'b0;
        $display("%-8s %-20s %7d %4d %4d", channel_name[channel], kind_name[category],
                 record_count[channel][category], latency_min[channel][category],
                 latency_max[channel][category]);
      end
      if (channel_missing) begin
        error($sformatf("%s: no record at all", channel_name[channel]));
      end
    end

    for (int channel = 0; channel < 6; channel++) begin
      int worst;
      worst = 0;
      for (int category = 0; category < 6; category++) begin
        if (latency_max[channel][category] > worst) begin
          worst = latency_max[channel][category];
        end
      end
      $display("FIGURE record_latency_%s %0d", channel_name[channel], worst);
    end

    if (errors != 0) begin
      $fatal(1, "FAIL record latency: %0d errors", errors);
    end
    $display("PASS record latency: every record in the SRAM within %0d clk_core edges", LIMIT);
    $finish;
  end

endmodule
