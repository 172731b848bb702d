`timescale 1ns/1ps

module distance_tb;

  localparam longint FAR  = 64'h0000_0000_8000_0000;
  localparam longint WRAP = 64'h0001_0000_0000_0000;

  localparam logic [7:0]  REG_CONTROL    = 8'h00;
  localparam logic [7:0]  REG_STATUS     = 8'h01;
  localparam logic [7:0]  REG_INTERVAL   = 8'h03;
  localparam logic [7:0]  REG_DROPS      = 8'h30;
  localparam logic [31:0] CONTROL_TRACE  = 32'h0007_3F01;
  localparam logic [31:0] CONTROL_FLUSH  = 32'h0000_0002;
  localparam logic [31:0] TIME_INTERVAL  = 32'h0000_FFFF;
  localparam logic [31:0] HEADER_VERSION = 32'h0001_B588;

  localparam int KIND_HIT      = 0;
  localparam int KIND_MISS     = 1;
  localparam int KIND_RESPONSE = 2;
  localparam int KIND_TIME     = 3;

  localparam int STYLE_NEW      = 0;
  localparam int STYLE_REPEAT   = 1;
  localparam int STYLE_RESPONSE = 2;

  // boundary checks that every channel must pass
  localparam int CHECK_BELOW  = 0;
  localparam int CHECK_AT     = 1;
  localparam int CHECK_ABOVE  = 2;
  localparam int CHECK_BIT_32 = 3;
  localparam int CHECK_WRAP   = 4;
  localparam int CHECKS       = 5;

  string channel_name [6]    = '{"cpu_rd", "cpu_wr", "dsp_rd", "dsp_wr", "mot_rd", "mot_wr"};
  string check_name [CHECKS] = '{"distance 2^31 - 1", "distance 2^31", "distance 2^31 + 1", "across 2^32",
                                 "across 2^48"};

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

  int errors = 0;

  function automatic void error(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %s", message);
    end
  endfunction

  function automatic string stamp_text(input longint stamp);
    logic [47:0] value;
    value = 48'(stamp);
    return $sformatf("0x%04h_%04h_%04h", value[47:32], value[31:16], value[15:0]);
  endfunction

  // Edges of clk_core are numbered from 0 and handshakes are driven at falling edges, so a
  // handshake driven while core_edge is n is sampled at edge n. A design cycle is an edge number
  // plus every cycle that the presets have added before it.
  longint core_edge = 0;
  longint skipped   = 0;

  always @(posedge clk_core) begin
    core_edge <= core_edge + 1;
  end

  // handshakes waiting for their records
  typedef struct {
    longint      cycle;
    longint      distance;
    bit          time_first;
    bit          response;
    logic [31:0] address;
    logic [7:0]  length;
    logic [5:0]  id;
  } expected_t;

  localparam int PENDING = 64;

  expected_t expected [6][PENDING];
  int        expected_head [6]  = '{default: 0};
  int        expected_count [6] = '{default: 0};

  // channel state as the specification defines it, from the handshakes alone
  bit          traced_before [6]   = '{default: 1'b0};
  longint      previous_cycle [6]  = '{default: 0};
  int          since_time [6]      = '{default: 0};
  bit          address_known [6]   = '{default: 1'b0};
  logic [31:0] previous_address [6];
  logic [7:0]  previous_length [6];
  int          sequence_number [6] = '{default: 0};

  function automatic void expect_event(input int channel, input bit response, input logic [31:0] address,
                                       input logic [7:0] length, input logic [5:0] id);
    expected_t entry;

    entry.cycle = core_edge + skipped;
    entry.distance = traced_before[channel] ? entry.cycle - previous_cycle[channel] : -1;
    entry.time_first = !traced_before[channel] || since_time[channel] >= int'(TIME_INTERVAL)
                       || entry.distance >= FAR;
    entry.response = response;
    entry.address = address;
    entry.length = length;
    entry.id = id;
    if (expected_count[channel] == PENDING) begin
      $fatal(1, "FAIL distance boundary: more than %0d handshakes waiting on %s", PENDING, channel_name[channel]);
    end
    expected[channel][(expected_head[channel] + expected_count[channel]) % PENDING] = entry;
    expected_count[channel]++;

    traced_before[channel] = 1'b1;
    previous_cycle[channel] = entry.cycle;
    since_time[channel] = entry.time_first ? 1 : since_time[channel] + 1;
    if (!response) begin
      address_known[channel] = 1'b1;
      previous_address[channel] = address;
      previous_length[channel] = length;
    end
  endfunction

  // one handshake on each chosen channel, sampled at edge core_edge
  task automatic drive(input logic [5:0] channels, input int style);
    int          port;
    logic [31:0] address;
    logic [7:0]  length;
    logic [5:0]  id;

    for (int channel = 0; channel < 6; channel++) begin
      if (!channels[channel]) begin
        continue;
      end
      port = channel / 2;
      id = 6'(sequence_number[channel]);
      if (style == STYLE_REPEAT && address_known[channel]) begin
        address = previous_address[channel];
        length = previous_length[channel];
      end else begin
        address = {4'(channel), 12'(sequence_number[channel]), 16'h0040};
        length = 8'(sequence_number[channel] * 7);
      end
      sequence_number[channel]++;

      if (style == STYLE_RESPONSE && channel % 2 == 0) begin
        rvalid[port] = 1'b1;
        rready[port] = 1'b1;
        rid[port] = id;
        rresp[port] = 2'b00;
        rlast[port] = 1'b1;
      end else if (style == STYLE_RESPONSE) begin
        bvalid[port] = 1'b1;
        bready[port] = 1'b1;
        bid[port] = id;
        bresp[port] = 2'b00;
      end else if (channel % 2 == 0) begin
        arvalid[port] = 1'b1;
        arready[port] = 1'b1;
        araddr[port] = address;
        arlen[port] = length;
        arid[port] = id;
      end else begin
        awvalid[port] = 1'b1;
        awready[port] = 1'b1;
        awaddr[port] = address;
        awlen[port] = length;
        awid[port] = id;
      end
      expect_event(channel, style == STYLE_RESPONSE, address, length, id);
    end
  endtask

  task automatic end_handshakes();
    arvalid = '0;
    arready = '0;
    rvalid = '0;
    rready = '0;
    rlast = '0;
    awvalid = '0;
    awready = '0;
    bvalid = '0;
    bready = '0;
  endtask

  // every handshake lasts one cycle
  always @(posedge clk_core) begin
    #1;
    end_handshakes();
  end

  // falling edge before edge number target
  task automatic at_edge(input longint target);
    @(negedge clk_core);
    if (core_edge > target) begin
      $fatal(1, "FAIL distance boundary: edge %0d is already past", target);
    end
    while (core_edge < target) begin
      @(negedge clk_core);
    end
  endtask

  // preset of the cycle counters
  function automatic longint advanced(input longint count, input longint cycles);
    return (count + cycles > FAR) ? FAR : count + cycles;
  endfunction

  `define ADVANCE_SINCE(unit, index) \
    begin \
      longint count; \
      count = advanced({dut.unit.g_channel[index].since_high, dut.unit.g_channel[index].since_low}, cycles); \
      dut.unit.g_channel[index].since_low = count[15:0]; \
      dut.unit.g_channel[index].since_high = count[31:16]; \
      dut.unit.g_channel[index].since_carry = count < FAR && count[15:0] == 16'hffff; \
      since_after[channel] = count; \
      channel++; \
    end

  `define SINCE_OF(unit, index) {dut.unit.g_channel[index].since_high, dut.unit.g_channel[index].since_low}

  // Called at a falling edge while every channel is idle. It adds the same number of cycles to the
  // timestamp and, saturating at 2^31, to the distance count of every channel, which is the state
  // that the design would reach after that many idle cycles. Each registered carry is set as its
  // counter implies (low half at 16'hffff), so the next edge counts on without a skip.
  task automatic preset(input longint cycles);
    logic [47:0] stamp;
    longint      since_after [6];
    longint      since_read [6];
    int          channel;
    bit          taken;

    stamp = dut.u_timestamp.timestamp + 48'(cycles);
    dut.u_timestamp.count_low = stamp[15:0];
    dut.u_timestamp.count_middle = stamp[31:16];
    dut.u_timestamp.count_high = stamp[47:32];
    dut.u_timestamp.carry_low = stamp[15:0] == 16'hffff;
    dut.u_timestamp.carry_middle = stamp[31:0] == 32'hffff_ffff;
    channel = 0;
    `ADVANCE_SINCE(u_capture_cpu, 0)
    `ADVANCE_SINCE(u_capture_cpu, 1)
    `ADVANCE_SINCE(u_capture_dsp, 0)
    `ADVANCE_SINCE(u_capture_dsp, 1)
    `ADVANCE_SINCE(u_capture_mot, 0)
    `ADVANCE_SINCE(u_capture_mot, 1)
    skipped += cycles;

    // read back before the next edge
    #1;
    since_read[0] = `SINCE_OF(u_capture_cpu, 0);
    since_read[1] = `SINCE_OF(u_capture_cpu, 1);
    since_read[2] = `SINCE_OF(u_capture_dsp, 0);
    since_read[3] = `SINCE_OF(u_capture_dsp, 1);
    since_read[4] = `SINCE_OF(u_capture_mot, 0);
    since_read[5] = `SINCE_OF(u_capture_mot, 1);
    taken = dut.u_timestamp.timestamp == stamp;
    for (int index = 0; index < 6; index++) begin
      taken &= since_read[index] == since_after[index];
    end
    if (!taken) begin
      error($sformatf("preset of %0d cycles did not take at edge %0d", cycles, core_edge));
    end else begin
      $display("PASS preset of %0d cycles at edge %0d, timestamp now %s", cycles, core_edge, stamp_text(stamp));
    end
  endtask

  `undef ADVANCE_SINCE
  `undef SINCE_OF

  function automatic longint modulo(input longint value);
    return (value % WRAP + WRAP) % WRAP;
  endfunction

  // frame stream, decoded as an analyzer would
  logic [31:0] frame [$];
  int          frames = 0;
  int          records = 0;
  bit          offset_known = 1'b0;
  longint      offset = 0;
  bit          time_pending [6] = '{default: 1'b0};
  bit          history_known [6] = '{default: 1'b0};
  logic [31:0] history_address [6];
  logic [7:0]  history_length [6];
  longint      time_value [6];
  bit          base_known [6]   = '{default: 1'b0};
  longint      base_stamp [6];
  longint      last_cycle [6];
  int          check_count [6][CHECKS] = '{default: '{default: 0}};

  function automatic void take_record(input logic [31:0] words [3], input int count);
    int          channel;
    int          kind;
    int          field;
    bit          escape;
    longint      delta;
    longint      stamp;
    longint      due;
    longint      previous;
    expected_t   entry;
    string       where;
    string       what;
    string       labels;
    int          errors_before;
    bit          hit;

    channel = int'(words[0][31:29]);
    kind = int'(words[0][28:27]);
    records++;
    if (channel > 5) begin
      error($sformatf("record word 0x%08h names channel %0d", words[0], channel));
      return;
    end
    if (words[0][24]) begin
      error($sformatf("%s record word 0x%08h carries the lost flag", channel_name[channel], words[0]));
    end

    // time record
    if (kind == KIND_TIME) begin
      if (count != 2 || words[0][23:16] != 8'd0) begin
        error($sformatf("%s malformed time record 0x%08h", channel_name[channel], words[0]));
      end
      if (time_pending[channel]) begin
        error($sformatf("%s two time records in a row", channel_name[channel]));
      end
      time_pending[channel] = 1'b1;
      time_value[channel] = longint'({words[0][15:0], words[1]});
      history_known[channel] = 1'b0;
      return;
    end

    // event record and its delta
    case (kind)
      KIND_HIT: begin
        field = int'(words[0][5:0]);
        escape = field == 63;
        delta = escape ? longint'(words[1]) : longint'(field);
      end
      KIND_MISS: begin
        field = int'(words[0][8:0]);
        escape = field == 511;
        delta = escape ? longint'(words[2]) : longint'(field);
      end
      default: begin
        field = int'(words[0][14:0]);
        escape = field == 32767;
        delta = escape ? longint'(words[1]) : longint'(field);
      end
    endcase
    if (count != (kind == KIND_MISS ? 2 : 1) + (escape ? 1 : 0)) begin
      error($sformatf("%s record word 0x%08h gives %0d words", channel_name[channel], words[0], count));
    end

    if (expected_count[channel] == 0) begin
      error($sformatf("%s record word 0x%08h without a handshake", channel_name[channel], words[0]));
      time_pending[channel] = 1'b0;
      return;
    end
    entry = expected[channel][expected_head[channel]];
    expected_head[channel] = (expected_head[channel] + 1) % PENDING;
    expected_count[channel]--;
    errors_before = errors;

    if (time_pending[channel]) begin
      stamp = time_value[channel];
    end else if (base_known[channel]) begin
      stamp = modulo(base_stamp[channel] + delta);
    end else begin
      stamp = -1;
    end
    if (time_pending[channel] && !offset_known) begin
      offset = modulo(stamp - entry.cycle);
      if (offset >= WRAP / 2) begin
        offset -= WRAP;
      end
      offset_known = 1'b1;
      $display("PASS %s first time record %s gives the timestamp of edge n as n %s %0d", channel_name[channel],
               stamp_text(stamp), offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
    end
    due = modulo(entry.cycle + offset);
    if (entry.distance < 0) begin
      where = $sformatf("%s first event", channel_name[channel]);
    end else begin
      where = $sformatf("%s event at distance %0d", channel_name[channel], entry.distance);
    end

    // time record ahead of the event, then delta 0
    if (time_pending[channel] && !entry.time_first) begin
      error($sformatf("%s: time record %s, none expected", where, stamp_text(stamp)));
    end else if (!time_pending[channel] && entry.time_first) begin
      error($sformatf("%s: no time record ahead of it", where));
    end
    if (time_pending[channel] && delta != 0) begin
      error($sformatf("%s: delta %0d after the time record", where, delta));
    end else if (!time_pending[channel] && delta != entry.distance) begin
      error($sformatf("%s: delta %0d", where, delta));
    end
    if (delta >= FAR) begin
      error($sformatf("%s: delta %0d is not below 2^31", where, delta));
    end
    if (stamp != due) begin
      error($sformatf("%s: timestamp %s, expected %s", where, stamp_text(stamp), stamp_text(due)));
    end

    // fields of the event, with a hit expected on the channel's last address unless a time
    // record has cleared the history since
    hit = !entry.response && history_known[channel] && entry.address == history_address[channel]
          && entry.length == history_length[channel];
    if (!entry.response) begin
      history_known[channel] = 1'b1;
      history_address[channel] = entry.address;
      history_length[channel] = entry.length;
    end
    if (words[0][23:18] != entry.id) begin
      error($sformatf("%s: id %0d, expected %0d", where, words[0][23:18], entry.id));
    end
    if (entry.response) begin
      if (kind != KIND_RESPONSE || words[0][17] != 1'b1 || words[0][16:15] != 2'b00) begin
        error($sformatf("%s: record word 0x%08h for a response with last set", where, words[0]));
      end
    end else if (hit) begin
      if (kind != KIND_HIT || words[0][13:6] != 8'd0) begin
        error($sformatf("%s: record word 0x%08h for a hit at offset 0", where, words[0]));
      end
    end else if (kind != KIND_MISS || words[1] != entry.address || words[0][16:9] != entry.length) begin
      error($sformatf("%s: record 0x%08h 0x%08h for a miss on 0x%08h", where, words[0], words[1], entry.address));
    end

    // boundaries that this event crosses
    labels = "";
    if (entry.distance >= FAR - 1 && entry.distance <= FAR + 1) begin
      check_count[channel][CHECK_AT + int'(entry.distance - FAR)]++;
      labels = {labels, ", ", check_name[CHECK_AT + int'(entry.distance - FAR)]};
    end
    if (entry.distance >= 0) begin
      previous = last_cycle[channel] + offset;
      if (previous % WRAP < 64'h1_0000_0000 && due >= 64'h1_0000_0000) begin
        check_count[channel][CHECK_BIT_32]++;
        labels = {labels, ", ", check_name[CHECK_BIT_32]};
      end
      if (previous / WRAP != (entry.cycle + offset) / WRAP) begin
        check_count[channel][CHECK_WRAP]++;
        labels = {labels, ", ", check_name[CHECK_WRAP]};
      end
    end
    if (labels != "") begin
      labels = {" (", labels.substr(2, labels.len() - 1), ")"};
    end
    if (time_pending[channel]) begin
      what = $sformatf("time record %s, then delta %0d", stamp_text(stamp), delta);
    end else if (escape) begin
      what = $sformatf("delta word %0d, timestamp %s", delta, stamp_text(stamp));
    end else begin
      what = $sformatf("delta %0d, timestamp %s", delta, stamp_text(stamp));
    end
    if (errors == errors_before) begin
      $display("PASS %s%s: %s", where, labels, what);
    end

    time_pending[channel] = 1'b0;
    base_known[channel] = 1'b1;
    base_stamp[channel] = stamp;
    last_cycle[channel] = entry.cycle;
  endfunction

  function automatic void take_frame();
    int          length;
    int          position;
    int          count;
    logic [31:0] words [3];

    length = frame.size();
    if (length < 8) begin
      error($sformatf("frame %0d of %0d words", frames, length));
      return;
    end
    if (frame[3] != HEADER_VERSION || frame[4] != 32'(frames) || int'(frame[5][8:0]) != length - 7) begin
      error($sformatf("frame %0d header 0x%08h 0x%08h 0x%08h for %0d payload words", frames, frame[3], frame[4],
                      frame[5], length - 7));
    end
    frames++;

    position = 7;
    while (position < length) begin
      count = int'(frame[position][26:25]);
      if (count == 0 || position + count > length) begin
        error($sformatf("frame %0d: record word 0x%08h gives %0d words", frames - 1, frame[position], count));
        return;
      end
      for (int index = 0; index < 3; index++) begin
        words[index] = index < count ? frame[position + index] : 32'd0;
      end
      take_record(words, count);
      position += count;
    end
  endfunction

  always @(posedge clk_mac) begin
    if (fs_tvalid) begin
      frame.push_back(fs_tdata);
      if (fs_tlast) begin
        take_frame();
        frame.delete();
      end
    end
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

  // flush, then wait until every handshake has its record decoded
  task automatic flush_all();
    logic [31:0] read_data;
    bit          waiting;

    register_access(1'b1, REG_CONTROL, CONTROL_TRACE | CONTROL_FLUSH, read_data);
    do begin
      register_access(1'b0, REG_STATUS, '0, read_data);
    end while (read_data[0]);
    for (int cycle = 0; cycle < 4000; cycle++) begin
      @(negedge clk_core);
      waiting = 1'b0;
      for (int channel = 0; channel < 6; channel++) begin
        waiting |= expected_count[channel] != 0;
      end
      if (!waiting) begin
        break;
      end
    end
  endtask

  // Every channel gets distance 2^31 - 1, 2^31 or 2^31 + 1 in turn. The first handshakes are
  // staggered by one edge and the second ones share one edge, so one preset serves all three
  // distances. With a landing, a first preset moves the timestamp so that the second handshakes
  // are sampled just after the landing value, which the counter then reaches on its own.
  localparam longint SETTLE = 40;
  localparam longint LEAD   = 16;

  task automatic boundary_round(input int rotation, input int first_style, input int second_style,
                                input longint landing);
    logic [5:0] group [3];
    longint     first_edge;
    longint     second_edge;
    longint     cycles;

    for (int g = 0; g < 3; g++) begin
      group[g] = '0;
    end
    for (int channel = 0; channel < 6; channel++) begin
      group[(channel + rotation) % 3][channel] = 1'b1;
    end

    at_edge(core_edge + SETTLE);
    first_edge = core_edge + 1;
    second_edge = first_edge + 2 + SETTLE + LEAD;
    cycles = FAR + 1 - (second_edge - first_edge);
    if (landing >= 0) begin
      if (landing - offset < second_edge + skipped + cycles) begin
        $fatal(1, "FAIL distance boundary: landing %s is already past", stamp_text(landing));
      end
      preset(landing - offset - (second_edge + skipped + cycles));
    end

    // group g is 2^31 + 1 - g cycles ahead of the second handshakes
    for (int g = 0; g < 3; g++) begin
      at_edge(first_edge + g);
      drive(group[g], first_style);
    end
    at_edge(first_edge + 2 + SETTLE);
    preset(cycles);
    at_edge(second_edge);
    drive(6'h3F, second_style);

    // short delta after the boundary
    at_edge(second_edge + 37);
    drive(6'h3F, STYLE_REPEAT);
  endtask

  // watchdog
  initial begin
    #2ms;
    $fatal(1, "FAIL distance boundary: the bench did not finish");
  end

  initial begin
    logic [31:0] read_data;

    // resets and settings
    repeat (20) @(posedge clk_reg);
    rst_core_n = 1'b1;
    rst_mac_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    register_access(1'b1, REG_INTERVAL, TIME_INTERVAL, read_data);
    register_access(1'b1, REG_CONTROL, CONTROL_TRACE, read_data);
    do begin
      register_access(1'b0, REG_STATUS, '0, read_data);
    end while (read_data[1]);

    // first records fix the timestamp of edge 0
    at_edge(core_edge + 10);
    drive(6'h3F, STYLE_NEW);
    at_edge(core_edge + 20);
    drive(6'h3F, STYLE_RESPONSE);
    flush_all();
    if (!offset_known) begin
      $fatal(1, "FAIL distance boundary: no time record arrived after the first handshakes");
    end

    // the boundary, landing above 2^32, at the wrap of 2^48, and where it falls
    boundary_round(0, STYLE_NEW, STYLE_RESPONSE, 64'h0000_0001_0000_0005);
    boundary_round(1, STYLE_NEW, STYLE_NEW, WRAP + 5);
    boundary_round(2, STYLE_NEW, STYLE_REPEAT, -1);
    at_edge(core_edge + SETTLE);
    flush_all();

    // nothing left over or dropped
    for (int channel = 0; channel < 6; channel++) begin
      if (expected_count[channel] != 0) begin
        error($sformatf("%s %0d handshakes without a record", channel_name[channel], expected_count[channel]));
      end
      register_access(1'b0, REG_DROPS + 8'(channel), '0, read_data);
      if (read_data[15:0] != 16'd0) begin
        error($sformatf("%s %0d events dropped", channel_name[channel], read_data[15:0]));
      end
    end

    // every boundary on every channel
    $display("channel  2^31-1  2^31  2^31+1  2^32  2^48");
    for (int channel = 0; channel < 6; channel++) begin
      $display("%-8s %-7d %-5d %-7d %-5d %0d", channel_name[channel], check_count[channel][CHECK_BELOW],
               check_count[channel][CHECK_AT], check_count[channel][CHECK_ABOVE],
               check_count[channel][CHECK_BIT_32], check_count[channel][CHECK_WRAP]);
    end
    for (int channel = 0; channel < 6; channel++) begin
      for (int check = 0; check < CHECKS; check++) begin
        if (check_count[channel][check] == 0) begin
          error($sformatf("%s no event checked at %s", channel_name[channel], check_name[check]));
        end
      end
    end

    $display("%0d frames, %0d records", frames, records);
    if (errors != 0) begin
      $fatal(1, "FAIL distance boundary: %0d errors", errors);
    end
    $display("PASS distance boundary: 2^31 - 1, 2^31, 2^31 + 1 and the timestamp across 2^32 and 2^48 on all six channels");
    $finish;
  end

endmodule
