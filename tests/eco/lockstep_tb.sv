`timescale 1ns/1ps

module lockstep_tb;

  localparam logic [7:0]  REG_CONTROL    = 8'h00;
  localparam logic [7:0]  REG_LIMIT      = 8'h02;
  localparam logic [7:0]  REG_INTERVAL   = 8'h03;
  localparam logic [31:0] CONTROL_ENABLE = 32'h0000_0001;
  localparam logic [31:0] CONTROL_FLUSH  = 32'h0000_0002;
  localparam logic [31:0] CONTROL_IDLE   = 32'h0000_0004;

  int      seed = 1;
  int      run_us = 300;
  bit      idle_close = 0;
  realtime end_time;

  // clocks
  logic clk_core = 1'b0;
  logic clk_mac  = 1'b0;
  logic clk_reg  = 1'b0;

  initial begin
    #1.3;
    forever #4.3475 clk_core = ~clk_core;
  end

  initial begin
    #0.7;
    forever #4.0 clk_mac = ~clk_mac;
  end

  initial begin
    #3.1;
    forever #10.0 clk_reg = ~clk_reg;
  end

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

  wire        snp_cpu_arvalid = arvalid[0];
  wire        snp_cpu_arready = arready[0];
  wire [31:0] snp_cpu_araddr  = araddr[0];
  wire [7:0]  snp_cpu_arlen   = arlen[0];
  wire [5:0]  snp_cpu_arid    = arid[0];
  wire        snp_cpu_rvalid  = rvalid[0];
  wire        snp_cpu_rready  = rready[0];
  wire [5:0]  snp_cpu_rid     = rid[0];
  wire [1:0]  snp_cpu_rresp   = rresp[0];
  wire        snp_cpu_rlast   = rlast[0];
  wire        snp_cpu_awvalid = awvalid[0];
  wire        snp_cpu_awready = awready[0];
  wire [31:0] snp_cpu_awaddr  = awaddr[0];
  wire [7:0]  snp_cpu_awlen   = awlen[0];
  wire [5:0]  snp_cpu_awid    = awid[0];
  wire        snp_cpu_bvalid  = bvalid[0];
  wire        snp_cpu_bready  = bready[0];
  wire [5:0]  snp_cpu_bid     = bid[0];
  wire [1:0]  snp_cpu_bresp   = bresp[0];
  wire        snp_dsp_arvalid = arvalid[1];
  wire        snp_dsp_arready = arready[1];
  wire [31:0] snp_dsp_araddr  = araddr[1];
  wire [7:0]  snp_dsp_arlen   = arlen[1];
  wire [5:0]  snp_dsp_arid    = arid[1];
  wire        snp_dsp_rvalid  = rvalid[1];
  wire        snp_dsp_rready  = rready[1];
  wire [5:0]  snp_dsp_rid     = rid[1];
  wire [1:0]  snp_dsp_rresp   = rresp[1];
  wire        snp_dsp_rlast   = rlast[1];
  wire        snp_dsp_awvalid = awvalid[1];
  wire        snp_dsp_awready = awready[1];
  wire [31:0] snp_dsp_awaddr  = awaddr[1];
  wire [7:0]  snp_dsp_awlen   = awlen[1];
  wire [5:0]  snp_dsp_awid    = awid[1];
  wire        snp_dsp_bvalid  = bvalid[1];
  wire        snp_dsp_bready  = bready[1];
  wire [5:0]  snp_dsp_bid     = bid[1];
  wire [1:0]  snp_dsp_bresp   = bresp[1];
  wire        snp_mot_arvalid = arvalid[2];
  wire        snp_mot_arready = arready[2];
  wire [31:0] snp_mot_araddr  = araddr[2];
  wire [7:0]  snp_mot_arlen   = arlen[2];
  wire [5:0]  snp_mot_arid    = arid[2];
  wire        snp_mot_rvalid  = rvalid[2];
  wire        snp_mot_rready  = rready[2];
  wire [5:0]  snp_mot_rid     = rid[2];
  wire [1:0]  snp_mot_rresp   = rresp[2];
  wire        snp_mot_rlast   = rlast[2];
  wire        snp_mot_awvalid = awvalid[2];
  wire        snp_mot_awready = awready[2];
  wire [31:0] snp_mot_awaddr  = awaddr[2];
  wire [7:0]  snp_mot_awlen   = awlen[2];
  wire [5:0]  snp_mot_awid    = awid[2];
  wire        snp_mot_bvalid  = bvalid[2];
  wire        snp_mot_bready  = bready[2];
  wire [5:0]  snp_mot_bid     = bid[2];
  wire [1:0]  snp_mot_bresp   = bresp[2];

  logic        rst_core_n = 1'b0;
  logic        rst_mac_n  = 1'b0;
  logic        rst_reg_n  = 1'b0;
  logic        fs_tready  = 1'b1;
  logic        reg_req    = 1'b0;
  logic        reg_we     = 1'b0;
  logic [7:0]  reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = '0;

  // both revisions on the same inputs
  logic [31:0] base_fs_tdata;
  logic        base_fs_tvalid;
  logic        base_fs_tlast;
  logic        base_reg_ack;
  logic [31:0] base_reg_rdata;
  logic [7:0]  base_scan_out;
  logic [31:0] eco_fs_tdata;
  logic        eco_fs_tvalid;
  logic        eco_fs_tlast;
  logic        eco_reg_ack;
  logic [31:0] eco_reg_rdata;
  logic [7:0]  eco_scan_out;

  base_btu u_base (
    .*,
    .fs_tdata  (base_fs_tdata),
    .fs_tvalid (base_fs_tvalid),
    .fs_tlast  (base_fs_tlast),
    .reg_ack   (base_reg_ack),
    .reg_rdata (base_reg_rdata),
    .scan_out  (base_scan_out)
  );

  btu u_eco (
    .*,
    .fs_tdata  (eco_fs_tdata),
    .fs_tvalid (eco_fs_tvalid),
    .fs_tlast  (eco_fs_tlast),
    .reg_ack   (eco_reg_ack),
    .reg_rdata (eco_reg_rdata),
    .scan_out  (eco_scan_out)
  );

  // comparison
  int errors = 0;
  int mac_cycles = 0;
  int reg_cycles = 0;

  function automatic void mismatch(input string name, input logic [31:0] base_value, input logic [31:0] eco_value);
    errors++;
    if (errors <= 10) begin
      $display("MISMATCH %s at %0.3f ns: base 0x%08h, patched 0x%08h", name, $realtime, base_value, eco_value);
    end
  endfunction

  always @(posedge clk_mac) begin
    mac_cycles++;
    if (base_fs_tvalid !== eco_fs_tvalid) mismatch("fs_tvalid", 32'(base_fs_tvalid), 32'(eco_fs_tvalid));
    if (base_fs_tlast !== eco_fs_tlast) mismatch("fs_tlast", 32'(base_fs_tlast), 32'(eco_fs_tlast));
    if (base_fs_tdata !== eco_fs_tdata) mismatch("fs_tdata", base_fs_tdata, eco_fs_tdata);
  end

  always @(posedge clk_reg) begin
    reg_cycles++;
    if (base_reg_ack !== eco_reg_ack) mismatch("reg_ack", 32'(base_reg_ack), 32'(eco_reg_ack));
    if (base_reg_rdata !== eco_reg_rdata) mismatch("reg_rdata", base_reg_rdata, eco_reg_rdata);
  end

  // frames of the base revision by close reason, and the longest
  int         frame_words = 0;
  int         frames[4] = '{default: 0};
  int         longest = 0;
  logic [1:0] frame_reason = '0;

  always @(posedge clk_mac) begin
    if (!rst_mac_n) begin
      frame_words = 0;
    end else if (base_fs_tvalid && fs_tready) begin
      if (frame_words == 5) frame_reason = base_fs_tdata[15:14];
      frame_words++;
      if (base_fs_tlast) begin
        frames[frame_reason]++;
        if (frame_words > longest) longest = frame_words;
        frame_words = 0;
      end
    end
  end

  // traffic comes in busy spells with quiet gaps, so frames of 64 words and more meet long pauses
  bit busy = 0;
  int spell = 0;
  int address_percent = 30;
  int response_percent = 30;
  int quiet_spells = 0;
  logic [31:0] recent [6][4];
  logic        b_last;

  initial begin
    for (int lane = 0; lane < 6; lane++) begin
      for (int k = 0; k < 4; k++) begin
        recent[lane][k] = $urandom;
      end
    end
  end

  always @(negedge clk_core) begin
    if (spell == 0) begin
      busy = !busy;
      if (busy) begin
        spell = $urandom_range(600, 20);
        address_percent = $urandom_range(60, 5);
        response_percent = $urandom_range(60, 5);
      end else begin
        spell = ($urandom_range(3, 0) == 0) ? $urandom_range(2000, 300) : $urandom_range(120, 10);
        quiet_spells++;
      end
    end
    spell--;
    for (int port = 0; port < 3; port++) begin
      drive_address(arvalid[port], arready[port], araddr[port], arlen[port], arid[port], port);
      drive_address(awvalid[port], awready[port], awaddr[port], awlen[port], awid[port], port + 3);
      drive_response(rvalid[port], rready[port], rid[port], rresp[port], rlast[port]);
      drive_response(bvalid[port], bready[port], bid[port], bresp[port], b_last);
    end
  end

  // a held valid keeps its address until the handshake
  task automatic drive_address(inout logic valid, inout logic ready, inout logic [31:0] address,
                               inout logic [7:0] length, inout logic [5:0] id, input int lane);
    int k;
    if (valid && ready) valid = 1'b0;
    if (!valid && busy && $urandom_range(99, 0) < address_percent) begin
      k = $urandom_range(3, 0);
      if ($urandom_range(3, 0) != 0) recent[lane][k] = recent[lane][k] + 32'($urandom_range(200, 0)) - 32'd100;
      else recent[lane][k] = $urandom;
      valid = 1'b1;
      address = recent[lane][k];
      length = 8'($urandom_range(7, 0));
      id = 6'($urandom_range(63, 0));
    end
    ready = $urandom_range(3, 0) != 0;
  endtask

  task automatic drive_response(output logic valid, output logic ready, output logic [5:0] id,
                                output logic [1:0] resp, output logic last);
    valid = busy && $urandom_range(99, 0) < response_percent;
    ready = $urandom_range(3, 0) != 0;
    id = 6'($urandom_range(63, 0));
    resp = ($urandom_range(9, 0) == 0) ? 2'($urandom_range(3, 1)) : 2'd0;
    last = $urandom_range(2, 0) == 0;
  endtask

  // stream ready in spells: always, random, one in four, and held low
  int ready_mode = 0;
  int ready_spell = 0;
  int ready_count = 0;

  always @(negedge clk_mac) begin
    ready_count++;
    if (ready_spell == 0) begin
      ready_mode = $urandom_range(3, 0);
      ready_spell = $urandom_range(3000, 100);
    end
    ready_spell--;
    case (ready_mode)
      0: fs_tready = 1'b1;
      1: fs_tready = $urandom_range(1, 0);
      2: fs_tready = (ready_count % 4) == 0;
      default: fs_tready = (ready_spell > 1000) ? 1'b0 : 1'b1;
    endcase
  end

  // four-phase register accesses, paced by the base revision's acknowledge
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data);
    int waited;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    while (base_reg_ack !== 1'b1 && waited < 200) begin
      @(negedge clk_reg);
      waited++;
    end
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_we = $urandom_range(1, 0);
    reg_addr = $urandom;
    reg_wdata = $urandom;
    waited = 0;
    while (base_reg_ack !== 1'b0 && waited < 200) begin
      @(negedge clk_reg);
      waited++;
    end
  endtask

  function automatic logic [31:0] random_control();
    logic [31:0] value;
    value = {13'd0, 3'($urandom), 2'd0, 6'($urandom | 6'h21), 8'd0};
    if ($urandom_range(9, 0) != 0) value |= CONTROL_ENABLE;
    if ($urandom_range(4, 0) == 0) value |= CONTROL_FLUSH;
    if (idle_close) value |= CONTROL_IDLE;
    return value;
  endfunction

  int limits[12] = '{0, 2, 3, 40, 63, 64, 65, 100, 200, 371, 372, 511};
  int intervals[6] = '{0, 1, 3, 16, 256, 1000};

  task automatic random_access();
    logic [7:0] address;
    int k;
    case ($urandom_range(9, 0))
      0, 1, 2: reg_access(1, REG_CONTROL, random_control());
      3: reg_access(1, REG_LIMIT, limits[$urandom_range(11, 0)]);
      4: reg_access(1, REG_INTERVAL, intervals[$urandom_range(5, 0)]);
      5: begin
        k = $urandom_range(5, 0);
        reg_access(1, 8'h10 + 8'(4 * k), $urandom & 32'hF000_0FFF);
        reg_access(1, 8'h11 + 8'(4 * k), $urandom);
        reg_access(1, 8'h12 + 8'(4 * k), 32'($urandom_range(3, 0) == 0));
      end
      6: reg_access(1, 8'($urandom_range(8, 4)), $urandom);
      default: begin
        // CONTROL reads back the enable, so the run with it set reads other registers only
        address = 8'($urandom_range(63, 0));
        if (idle_close && address == REG_CONTROL) address = 8'h38;
        reg_access(0, address, 32'd0);
      end
    endcase
  endtask

  // resets of one domain at a time, at their minimum length or a little longer
  task automatic random_reset();
    case ($urandom_range(2, 0))
      0: begin
        @(negedge clk_core);
        rst_core_n = 1'b0;
        repeat ($urandom_range(24, 16)) @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      1: begin
        @(negedge clk_mac);
        rst_mac_n = 1'b0;
        repeat ($urandom_range(24, 16)) @(negedge clk_mac);
        rst_mac_n = 1'b1;
      end
      default: begin
        @(negedge clk_reg);
        rst_reg_n = 1'b0;
        repeat ($urandom_range(12, 8)) @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
    endcase
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("run_us=%d", run_us));
    void'($value$plusargs("idle_close=%d", idle_close));
    void'($urandom(seed));
    end_time = run_us * 1000.0;

    #400.0;
    rst_reg_n = 1'b1;
    rst_mac_n = 1'b1;
    rst_core_n = 1'b1;
    #500.0;
    reg_access(1, REG_CONTROL, 32'h0007_3F01 | (idle_close ? CONTROL_IDLE : 32'd0));

    while ($realtime < end_time) begin
      if ($urandom_range(59, 0) == 0) random_reset();
      else random_access();
      #($urandom_range(1500, 50) * 1.0);
    end

    // drain with tracing off
    reg_access(1, REG_CONTROL, 32'h0007_3F02 | (idle_close ? CONTROL_IDLE : 32'd0));
    #20000.0;
    $display("%0d clk_mac and %0d clk_reg cycles compared; base frames: full %0d, flush %0d, idle %0d, longest %0d words; %0d quiet spells",
             mac_cycles, reg_cycles, frames[1], frames[2], frames[3], longest, quiet_spells);
    if (frames[1] + frames[2] < 20) begin
      $display("FAIL lockstep: too few frames to compare");
    end else if (errors > 0) begin
      $display("FAIL lockstep: %0d mismatches", errors);
    end else begin
      $display("MATCH lockstep: the patched revision matched the base cycle for cycle");
    end
    $finish;
  end

endmodule
