`timescale 1ns/1ps

module btu_xcheck_tb;

  localparam logic [7:0]  ADDRESS_CONTROL = 8'h00;
  localparam logic [31:0] CONTROL_ENABLE  = 32'h0007_3F01;
  localparam logic [31:0] CONTROL_FLUSH   = 32'h0007_3F03;

  // clocks
  logic clk_core = 1'b0;
  logic clk_mac  = 1'b0;
  logic clk_reg  = 1'b0;

  always #4.3475 clk_core = ~clk_core;
  always #4.0    clk_mac  = ~clk_mac;
  always #10.0   clk_reg  = ~clk_reg;

  // Every other input starts unknown. The bad case leaves reg_req unknown after reset, which must
  // make reg_ack unknown. An unknown fs_tready is not used for it, because the output register loads
  // under an if statement, which takes an unknown condition as false and keeps fs_tvalid known.
  logic        rst_core_n;
  logic        rst_mac_n;
  logic        rst_reg_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic        snoop_idle;
  logic        cpu_arvalid;
  logic [31:0] cpu_araddr;
  logic        fs_tready;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;

  logic [31:0] fs_tdata;
  logic        fs_tvalid;
  logic        fs_tlast;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  btu dut (
    .snp_cpu_arvalid (cpu_arvalid),
    .snp_cpu_arready (cpu_arvalid),
    .snp_cpu_araddr  (cpu_araddr),
    .snp_cpu_arlen   ({8{snoop_idle}}),
    .snp_cpu_arid    ({6{snoop_idle}}),
    .snp_cpu_rvalid  (snoop_idle),
    .snp_cpu_rready  (snoop_idle),
    .snp_cpu_rid     ({6{snoop_idle}}),
    .snp_cpu_rresp   ({2{snoop_idle}}),
    .snp_cpu_rlast   (snoop_idle),
    .snp_cpu_awvalid (snoop_idle),
    .snp_cpu_awready (snoop_idle),
    .snp_cpu_awaddr  ({32{snoop_idle}}),
    .snp_cpu_awlen   ({8{snoop_idle}}),
    .snp_cpu_awid    ({6{snoop_idle}}),
    .snp_cpu_bvalid  (snoop_idle),
    .snp_cpu_bready  (snoop_idle),
    .snp_cpu_bid     ({6{snoop_idle}}),
    .snp_cpu_bresp   ({2{snoop_idle}}),
    .snp_dsp_arvalid (snoop_idle),
    .snp_dsp_arready (snoop_idle),
    .snp_dsp_araddr  ({32{snoop_idle}}),
    .snp_dsp_arlen   ({8{snoop_idle}}),
    .snp_dsp_arid    ({6{snoop_idle}}),
    .snp_dsp_rvalid  (snoop_idle),
    .snp_dsp_rready  (snoop_idle),
    .snp_dsp_rid     ({6{snoop_idle}}),
    .snp_dsp_rresp   ({2{snoop_idle}}),
    .snp_dsp_rlast   (snoop_idle),
    .snp_dsp_awvalid (snoop_idle),
    .snp_dsp_awready (snoop_idle),
    .snp_dsp_awaddr  ({32{snoop_idle}}),
    .snp_dsp_awlen   ({8{snoop_idle}}),
    .snp_dsp_awid    ({6{snoop_idle}}),
    .snp_dsp_bvalid  (snoop_idle),
    .snp_dsp_bready  (snoop_idle),
    .snp_dsp_bid     ({6{snoop_idle}}),
    .snp_dsp_bresp   ({2{snoop_idle}}),
    .snp_mot_arvalid (snoop_idle),
    .snp_mot_arready (snoop_idle),
    .snp_mot_araddr  ({32{snoop_idle}}),
    .snp_mot_arlen   ({8{snoop_idle}}),
    .snp_mot_arid    ({6{snoop_idle}}),
    .snp_mot_rvalid  (snoop_idle),
    .snp_mot_rready  (snoop_idle),
    .snp_mot_rid     ({6{snoop_idle}}),
    .snp_mot_rresp   ({2{snoop_idle}}),
    .snp_mot_rlast   (snoop_idle),
    .snp_mot_awvalid (snoop_idle),
    .snp_mot_awready (snoop_idle),
    .snp_mot_awaddr  ({32{snoop_idle}}),
    .snp_mot_awlen   ({8{snoop_idle}}),
    .snp_mot_awid    ({6{snoop_idle}}),
    .snp_mot_bvalid  (snoop_idle),
    .snp_mot_bready  (snoop_idle),
    .snp_mot_bid     ({6{snoop_idle}}),
    .snp_mot_bresp   ({2{snoop_idle}}),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_mac         (clk_mac),
    .rst_mac_n       (rst_mac_n),
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .fs_tdata        (fs_tdata),
    .fs_tvalid       (fs_tvalid),
    .fs_tlast        (fs_tlast),
    .fs_tready       (fs_tready),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // checks at both edges of each domain's clock
  logic core_checked = 1'b0;
  logic mac_checked  = 1'b0;
  logic reg_checked  = 1'b0;
  int   failures     = 0;
  int   checks       = 0;
  int   stream_words = 0;

  function automatic void report(input string name, input logic [31:0] value);
    failures++;
    if (failures <= 10) begin
      $display("unknown %s = 'b%0b at %0.3f ns", name, value, $realtime);
    end
  endfunction

  always @(clk_core) begin
    if (core_checked) begin
      checks++;
      if ($isunknown(scan_out)) report("scan_out", 32'(scan_out));
    end
  end

  always @(clk_mac) begin
    if (mac_checked) begin
      checks++;
      if ($isunknown(fs_tvalid)) report("fs_tvalid", 32'(fs_tvalid));
      if ($isunknown(fs_tlast)) report("fs_tlast", 32'(fs_tlast));
      if (fs_tvalid === 1'b1 && $isunknown(fs_tdata)) report("fs_tdata", fs_tdata);
    end
  end

  always @(posedge clk_mac) begin
    if (fs_tvalid === 1'b1 && fs_tready === 1'b1) stream_words++;
  end

  always @(clk_reg) begin
    if (reg_checked) begin
      checks++;
      if ($isunknown(reg_ack)) report("reg_ack", 32'(reg_ack));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) report("reg_rdata", reg_rdata);
    end
  end

  // four-phase register access
  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge clk_reg);
    reg_we    = 1'b1;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    for (int cycle = 0; cycle < 32 && reg_ack !== 1'b1; cycle++) @(negedge clk_reg);
    if (reg_ack !== 1'b1) begin
      failures++;
      $display("no reg_ack for the write of 'h%h at %0.3f ns", data, $realtime);
    end
    reg_req = 1'b0;
    for (int cycle = 0; cycle < 32 && reg_ack !== 1'b0; cycle++) @(negedge clk_reg);
  endtask

  // one traced read handshake on the cpu port, then a flush to send it in a frame
  task automatic trace_and_flush();
    register_write(ADDRESS_CONTROL, CONTROL_ENABLE);
    #1200;
    @(negedge clk_core);
    cpu_araddr  = 32'h0000_1000;
    cpu_arvalid = 1'b1;
    @(negedge clk_core);
    cpu_arvalid = 1'b0;
    register_write(ADDRESS_CONTROL, CONTROL_FLUSH);
    #800;
  endtask

  // resets at their minimum lengths, released at a falling edge
  task automatic reset_core();
    rst_core_n = 1'b0;
    repeat (16) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic reset_mac();
    rst_mac_n = 1'b0;
    repeat (16) @(posedge clk_mac);
    @(negedge clk_mac);
    rst_mac_n = 1'b1;
  endtask

  task automatic reset_reg();
    rst_reg_n = 1'b0;
    repeat (8) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
  endtask

  // The resets fall from unknown one delta cycle after time 0, so that every process of the design
  // is already waiting for their negative edge. The synchronizers need two edges, so the checks start
  // four edges after each release.
  initial begin
    test_mode = 1'b0;
    scan_en   = 1'b0;
    #0;
    fork
      begin
        reset_core();
        repeat (4) @(posedge clk_core);
        core_checked = 1'b1;
      end
      begin
        reset_mac();
        repeat (4) @(posedge clk_mac);
        mac_checked = 1'b1;
      end
      begin
        reset_reg();
        repeat (4) @(posedge clk_reg);
        reg_checked = 1'b1;
      end
      begin
        #60;
        scan_in     = '0;
        snoop_idle  = 1'b0;
        cpu_arvalid = 1'b0;
        cpu_araddr  = '0;
`ifndef XCHECK_BAD
        reg_req     = 1'b0;
`endif
        reg_we      = 1'b0;
        reg_addr    = '0;
        reg_wdata   = '0;
        fs_tready   = 1'b0;
      end
    join

    fs_tready = 1'b1;
    trace_and_flush();

    reset_core();
    register_write(ADDRESS_CONTROL, CONTROL_ENABLE);
    trace_and_flush();

    fork
      register_write(ADDRESS_CONTROL, CONTROL_ENABLE);
      begin
        repeat (2) @(posedge clk_mac);
        reset_mac();
      end
    join
    trace_and_flush();

    fork
      register_write(ADDRESS_CONTROL, CONTROL_ENABLE);
      begin
        repeat (3) @(posedge clk_reg);
        reset_reg();
      end
    join
    trace_and_flush();

    // without a frame on the stream fs_tdata goes unchecked
    if (stream_words == 0) begin
      failures++;
      $display("no frame word reached the stream");
    end

    if (failures == 0 && checks > 0) begin
      $display("PASS btu control outputs known after every reset, %0d checks, %0d stream words", checks, stream_words);
    end else begin
      $display("FAIL btu control outputs, %0d failures in %0d checks", failures, checks);
    end
    $finish;
  end

endmodule
