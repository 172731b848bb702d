diff -ruN a/tb/btu_tb.sv b/tb/btu_tb.sv
--- a/tb/btu_tb.sv	2026-12-30 00:57:18.747836471 +0000
+++ b/tb/btu_tb.sv	2026-12-30 00:57:18.781818448 +0000
@@ -229,10 +229,12 @@
   bit predict_drops;
   int handshakes;
   settings_t reg_image;
+  longint event_cycle[CHANNELS];
 
   initial begin
     core_cycle = 0;
     handshakes = 0;
+    for (int c = 0; c < CHANNELS; c++) event_cycle[c] = 0;
     core_in_reset = 0;
     block_release_edges = 1000;
     predict_drops = 0;
@@ -283,6 +285,7 @@
         e.last = 0;
         e.quiet = count_address(2 * port + write, unsure);
         sb.expect_event(2 * port + write, e);
+        event_cycle[2 * port + write] = core_cycle;
         handshakes++;
         if (traffic_on) plan.issued[port[1:0]][write].push_back({lane_id[base], lane_length[base]});
       end
@@ -295,6 +298,7 @@
         e.last = write ? 1'b1 : lane_last[base + 1];
         e.quiet = -1;
         sb.expect_event(2 * port + write, e);
+        event_cycle[2 * port + write] = core_cycle;
       end
     end
   endfunction
@@ -446,7 +450,7 @@
             measure_start.push_back(frame_start_cycle);
             measure_length.push_back(frame_words.size());
           end
-          sb.take_frame(frame_words, frame_start, core_cycle);
+          sb.take_frame(frame_words, frame_start, frame_start_cycle, core_cycle);
           frame_words.delete();
           frame_open = 0;
         end
@@ -1030,7 +1034,10 @@
   task automatic test_workload();
     real figure;
     int frames;
-    configure(standard_settings());
+    settings_t s;
+    s = standard_settings();
+    s.control |= CONTROL_IDLE_CLOSE;
+    configure(s);
     plan.profile = make_profile(1, 1, 10, 60, 3, 3);
     measuring = 1;
     sb.order_from = core_cycle + 1000;
@@ -1046,6 +1053,7 @@
       $display("FIGURE cycles %0d", core_cycle);
       if (figure < 0.99) fail($sformatf("packer moved %0.4f frame words per clk_core cycle, below 0.99", figure));
     end
+    if (sb.idle_frames > 0) fail($sformatf("%0d frames closed for idle while every channel was saturated", sb.idle_frames));
     if (sb.ordered_records < 1000) fail($sformatf("round-robin order checked on %0d records only", sb.ordered_records));
     final_check();
   endtask
@@ -1147,6 +1155,8 @@
     end
     reg_mode = 2;
     wait_settings();
+    stop_traffic();
+    idle_close_switched();
     final_check();
   endtask
 
@@ -1360,6 +1370,7 @@
     wait_lanes();
     wait_core(50);
     predict_drops = 0;
+    idle_thresholds();
     final_check();
   endtask
 
@@ -1703,6 +1714,7 @@
     write_control(reg_image.control | CONTROL_ENABLE);
     wait_settings();
     boundary_sequence(0);
+    idle_close_meets_flush();
     final_check();
   endtask
 
@@ -1777,10 +1789,15 @@
   endtask
 
   task automatic random_settings(output settings_t s);
+    logic [31:0] response_draw;
     s = standard_settings();
     s.payload_limit = 9'($urandom_range(371, 200));
     s.time_interval = 16'($urandom_range(300, 1));
-    s.control = {13'h0, 3'($urandom), 2'b0, 6'($urandom | 6'h01), 7'h0, 1'b1};
+
+    // IDLE_CLOSE takes a spare bit of the response draw. A draw of its own would shift every later
+    // draw, so the reset cases would no longer run the traffic that they run on the base revision.
+    response_draw = $urandom;
+    s.control = {13'h0, response_draw[2:0], 2'b0, 6'($urandom | 6'h01), 5'h0, response_draw[3], 1'b0, 1'b1};
     for (int k = 0; k < 6; k++) begin
       s.filter_base[k] = $urandom & 32'hF000_0000;
       s.filter_limit[k] = s.filter_base[k] + ($urandom & 32'h3FFF_FFFF);
@@ -2010,6 +2027,7 @@
       directed_events();
       flush_check();
     end
+    idle_close_resets();
     final_check();
   endtask
 
@@ -2077,6 +2095,419 @@
     wait_settings();
   endtask
 
+  // idle close
+  logic [31:0] idle_read_address;
+  logic [31:0] idle_write_address;
+  int idle_delay;
+  bit idle_delay_known;
+  int idle_seen;
+  bit idle_covered[2][2];
+
+  initial begin
+    idle_read_address = 32'h6100_0000;
+    idle_write_address = 32'h6200_0000;
+    idle_delay = 0;
+    idle_delay_known = 0;
+    idle_seen = -1;
+    for (int n = 0; n < 2; n++) begin
+      idle_covered[n][0] = 0;
+      idle_covered[n][1] = 0;
+    end
+  end
+
+  // The FIFO publishes a record of n words at edge 4 + n after its handshake, when the SRAM writes
+  // its last word, and the idle count sees it at the next edge.
+  function automatic int held_edge(int words);
+    return 5 + words;
+  endfunction
+
+  // cycles from the handshake of a lone last record to the idle close
+  function automatic int close_delay(int words);
+    return (words == 1) ? 46 : 49;
+  endfunction
+
+  task automatic set_idle_close(bit enabled);
+    write_control(enabled ? reg_image.control | CONTROL_IDLE_CLOSE : reg_image.control & ~CONTROL_IDLE_CLOSE);
+    wait_settings();
+  endtask
+
+  // flush, and wait until the frames have left
+  task automatic idle_drain();
+    wait_core(80);
+    write_control(reg_image.control | CONTROL_FLUSH);
+    wait_flush(3000.0);
+    wait_stream_idle();
+    sb.keep_notes = 0;
+  endtask
+
+  // One record on cpu_rd and one on cpu_wr take the time records that follow an enable or a core
+  // reset and fill one history entry each, so that every later burst and probe is coded alike.
+  task automatic idle_setup(bit enabled);
+    // Flush out what earlier traffic left first, because a backlog of several hundred FIFO words
+    // outlasts the 3 us flush limit of these cases.
+    flush_check();
+    reg_write(REG_PAYLOAD_LIMIT, 32'd371);
+    reg_write(REG_TIME_INTERVAL, 32'hFFFF);
+    reg_write(REG_FILTER_ENABLE, 32'h0);
+    reg_write(REG_FILTER_ENABLE + 8'd4, 32'h0);
+    write_control(CONTROL_TRACE_ALL | (enabled ? CONTROL_IDLE_CLOSE : 32'h0));
+    wait_settings();
+    push_address(0, 0, 0, idle_read_address, 8'd0, 6'd0);
+    push_address(0, 1, 0, idle_write_address, 8'd0, 6'd0);
+    wait_lanes();
+    idle_drain();
+  endtask
+
+  // A frame of the given payload from back-to-back handshakes on cpu_rd, each 4 bytes above the
+  // last. The first hits with a delta word (two words) and the others with a delta of 1 (one
+  // word), so the packer writes the payload without a gap. Header word 0 is written at the edge
+  // that ends the cycle of the open timestamp, so the last payload word goes in at edge open
+  // timestamp + 7 + payload. An optional probe on cpu_wr, a B response (one word) or an AW hit
+  // with a delta word (two words), is timed to be seen by the idle count after the given number
+  // of idle cycles, from the delay measured on an earlier burst.
+  task automatic idle_burst(int words, int gap = 0, int probe_words = 0, int idle = 0);
+    int wait_cycles;
+    for (int i = 0; i < words - 1; i++) begin
+      idle_read_address += 32'd4;
+      push_address(0, 0, (i == 0) ? 0 : gap, idle_read_address, 8'd0, 6'(i % 64));
+    end
+    wait_cycles = (words - 2) * (gap + 1) + idle - held_edge(probe_words) + idle_delay + 1;
+    if (probe_words == 1) begin
+      push_response(0, 1, wait_cycles, 6'd63, 2'd0, 1);
+    end else if (probe_words == 2) begin
+      idle_write_address ^= 32'd4;
+      push_address(0, 1, wait_cycles, idle_write_address, 8'd0, 6'd63);
+    end
+  endtask
+
+  // the burst's last handshake has been sampled
+  task automatic wait_burst();
+    while (plan.waiting(LANE_AR) > 0 || lane_loaded[LANE_AR]) @(negedge clk_core);
+    @(negedge clk_core);
+  endtask
+
+  // bench cycle of the edge at which the burst's last payload word is written
+  function automatic longint idle_last_word_cycle();
+    return event_cycle[0] + idle_delay;
+  endfunction
+
+  function automatic string reason_text(int reason);
+    case (reason)
+      CLOSE_FULL: return "full";
+      CLOSE_FLUSH: return "flush";
+      CLOSE_IDLE: return "idle";
+      default: return $sformatf("%0d", reason);
+    endcase
+  endfunction
+
+  // the first frame of a trial must start with the burst, from which the delay is measured
+  function automatic bit idle_measure(int words, output longint last_word);
+    frame_note burst;
+    int delay;
+    int count;
+    count = words - 1;
+    last_word = 0;
+    if (sb.notes.size() == 0 || sb.notes[0].record_ts.size() < count) begin
+      fail($sformatf("idle close: the frame of the %0d-word burst was not decoded", words));
+      return 0;
+    end
+    burst = sb.notes[0];
+    if (burst.record_words[0] != 2 || burst.record_position[count - 1] != words - 1 ||
+        burst.record_channel[count - 1] != 0) begin
+      fail($sformatf("idle close: frame %0d does not start with the %0d-word burst", burst.seq, words));
+      return 0;
+    end
+    last_word = burst.open_ts + 7 + words;
+    delay = int'(last_word - burst.record_ts[count - 1]);
+    if (idle_delay_known && delay != idle_delay)
+      fail($sformatf("idle close: the burst's last word was written %0d cycles after its handshake, %0d before",
+                     delay, idle_delay));
+    idle_delay = delay;
+    idle_delay_known = 1;
+    return 1;
+  endfunction
+
+  // Reads back the frames of one burst and its probe. The probe ends the idle time of the burst's
+  // frame, so it opens the next frame exactly when the idle count reached 32 first.
+  task automatic idle_judge(int words, int probe_words, bit enabled, bit enabled_after, bit timed = 1);
+    frame_note burst;
+    frame_note second;
+    longint last_word;
+    longint probe_ts;
+    int idle;
+    int expected;
+    int count;
+    bit joined;
+    bit closes;
+    if (!idle_measure(words, last_word)) return;
+    burst = sb.notes[0];
+    count = words - 1;
+
+    closes = enabled && words >= IDLE_CLOSE_PAYLOAD;
+    joined = 0;
+    idle = -1;
+    if (probe_words > 0) begin
+      joined = burst.record_ts.size() > count;
+      if (joined) begin
+        second = burst;
+      end else if (sb.notes.size() > 1) begin
+        second = sb.notes[1];
+        count = 0;
+      end else begin
+        fail("idle close: the probe record was not decoded");
+        return;
+      end
+      if (second.record_ts.size() <= count || second.record_channel[count] != 1 ||
+          second.record_words[count] != probe_words) begin
+        fail($sformatf("idle close: frame %0d does not hold the %0d-word probe where expected", second.seq,
+                       probe_words));
+        return;
+      end
+      probe_ts = second.record_ts[count];
+      idle = int'(probe_ts + held_edge(probe_words) - last_word - 1);
+      idle_seen = idle;
+      closes = closes && idle >= IDLE_CLOSE_CYCLES;
+      if (closes == joined)
+        fail($sformatf("idle close: %0d-word frame, probe seen after %0d idle cycles %s the frame (IDLE_CLOSE %0d)",
+                       words, idle, joined ? "joined" : "missed", enabled));
+      if (enabled && words >= IDLE_CLOSE_PAYLOAD && (idle == 31 || idle == 32))
+        idle_covered[probe_words - 1][idle - 31] = 1;
+    end
+
+    if (closes) expected = CLOSE_IDLE;
+    else if (joined && enabled_after && words + probe_words >= IDLE_CLOSE_PAYLOAD) expected = CLOSE_IDLE;
+    else expected = CLOSE_FLUSH;
+    if (burst.reason != expected)
+      fail($sformatf("idle close: %0d-word frame closed %s, expected %s", burst.count, reason_text(burst.reason),
+                     reason_text(expected)));
+
+    // the output starts a frame within 40 clk_mac cycles of its close
+    if (closes && timed && burst.offset_known) begin
+      last_word += burst.offset;
+      if (burst.start_cycle <= last_word + IDLE_CLOSE_CYCLES + 1 || burst.start_cycle > last_word + 75)
+        fail($sformatf("idle close: frame %0d started on the stream %0d cycles after its last payload word",
+                       burst.seq, burst.start_cycle - last_word));
+    end else if (joined && expected == CLOSE_IDLE && timed && burst.offset_known) begin
+      probe_ts += burst.offset + close_delay(probe_words);
+      if (burst.start_cycle <= probe_ts || burst.start_cycle > probe_ts + 40)
+        fail($sformatf("idle close: frame %0d started on the stream %0d cycles after the idle close was due",
+                       burst.seq, burst.start_cycle - probe_ts));
+    end
+    $display("idle close: payload %0d, probe of %0d words seen after %0d idle cycles %s, frame %s", words,
+             probe_words, idle, joined ? "joined" : "missed", reason_text(burst.reason));
+  endtask
+
+  task automatic notes_start();
+    sb.notes.delete();
+    sb.keep_notes = 1;
+  endtask
+
+  task automatic idle_trial(int words, int probe_words = 0, int idle = 0);
+    notes_start();
+    idle_burst(words, 0, probe_words, idle);
+    wait_lanes();
+    idle_drain();
+    idle_judge(words, probe_words, reg_image.control[2], reg_image.control[2]);
+  endtask
+
+  task automatic idle_thresholds();
+    idle_setup(1);
+
+    // 63 words and a probe long after, which needs no measured delay and gives it
+    idle_trial(63, 1, 70);
+    if (idle_seen < IDLE_CLOSE_CYCLES) fail($sformatf("idle close: the 63-word frame was idle for %0d cycles only", idle_seen));
+
+    // 31 and 32 idle cycles before a probe of one or two words
+    for (int idle = 31; idle <= 32; idle++) begin
+      idle_trial(64, 1, idle);
+      idle_trial(64, 2, idle);
+    end
+    for (int n = 0; n < 2; n++)
+      if (!idle_covered[n][0] || !idle_covered[n][1])
+        fail($sformatf("idle close: %0d-word probes did not meet 31 and 32 idle cycles", n + 1));
+
+    // the enable off
+    set_idle_close(0);
+    idle_trial(64, 1, 32);
+    idle_restore();
+  endtask
+
+  task automatic idle_restore();
+    reg_write(REG_TIME_INTERVAL, 32'd256);
+    write_control(CONTROL_TRACE_ALL);
+    wait_settings();
+  endtask
+
+  task automatic idle_close_switched();
+    longint ack;
+    longint last_word;
+    int limit;
+    idle_setup(0);
+
+    // set after the frame has been idle for 300 cycles
+    notes_start();
+    idle_burst(64);
+    wait_lanes();
+    wait_core(300);
+    if (sb.notes.size() != 0 || frame_open) fail("idle close: a frame closed with CONTROL.IDLE_CLOSE at 0");
+    write_control(reg_image.control | CONTROL_IDLE_CLOSE);
+    ack = last_ack_cycle;
+    wait_ns(2000.0);
+    limit = int'(1000.0 / core_period) + 40;
+    if (sb.notes.size() != 1 || sb.notes[0].reason != CLOSE_IDLE || sb.notes[0].count != 64)
+      fail("idle close: setting CONTROL.IDLE_CLOSE did not close the idle frame");
+    else if (sb.notes[0].start_cycle < ack || sb.notes[0].start_cycle > ack + limit)
+      fail($sformatf("idle close: frame started %0d cycles after CONTROL.IDLE_CLOSE was written",
+                     sb.notes[0].start_cycle - ack));
+    void'(idle_measure(64, last_word));
+    sb.keep_notes = 0;
+
+    // cleared while a slow frame fills, then 300 idle cycles
+    notes_start();
+    idle_burst(70, 3);
+    wait_core(10);
+    set_idle_close(0);
+    if (lanes_idle()) fail("idle close: the frame filled before CONTROL.IDLE_CLOSE was loaded");
+    wait_lanes();
+    wait_core(300);
+    idle_drain();
+    if (sb.notes.size() != 1 || sb.notes[0].reason != CLOSE_FLUSH || sb.notes[0].count != 70)
+      fail("idle close: the frame filled after CONTROL.IDLE_CLOSE was cleared did not wait for the flush");
+
+    // set while a long burst fills the frame, then the probe after 32 idle cycles
+    notes_start();
+    idle_burst(160, 0, 1, 32);
+    wait_core(5);
+    write_control(reg_image.control | CONTROL_IDLE_CLOSE);
+    wait_settings();
+    if (plan.waiting(LANE_AR) == 0) fail("idle close: the burst ended before CONTROL.IDLE_CLOSE was loaded");
+    wait_lanes();
+    idle_drain();
+    idle_judge(160, 1, 1, 1);
+    idle_restore();
+  endtask
+
+  task automatic idle_close_meets_flush();
+    longint close_cycle;
+    longint ack;
+    longint last_word;
+    int offsets[$];
+    int reasons[4];
+    for (int k = 0; k < 4; k++) reasons[k] = 0;
+    idle_setup(0);
+
+    // flush and enable in one write, after the frame has been idle for 300 cycles
+    notes_start();
+    idle_burst(64);
+    wait_lanes();
+    wait_core(300);
+    write_control(reg_image.control | CONTROL_FLUSH | CONTROL_IDLE_CLOSE);
+    wait_flush(3000.0);
+    wait_settings();
+    wait_stream_idle();
+    sb.keep_notes = 0;
+    if (sb.notes.size() != 1 || sb.notes[0].count != 64 ||
+        (sb.notes[0].reason != CLOSE_IDLE && sb.notes[0].reason != CLOSE_FLUSH))
+      fail("idle close: flush and enable written together did not leave one frame for flush or idle");
+    else
+      reasons[sb.notes[0].reason]++;
+    void'(idle_measure(64, last_word));
+
+    // a flush written around the cycle in which the frame closes for idle
+    offsets = '{-8, 0, 30};
+    foreach (offsets[i]) begin
+      notes_start();
+      idle_burst(64);
+      wait_burst();
+      close_cycle = idle_last_word_cycle() + IDLE_CLOSE_CYCLES + 1;
+      while (core_cycle < close_cycle + offsets[i] - 8) @(negedge clk_core);
+      write_control(reg_image.control | CONTROL_FLUSH);
+      ack = last_ack_cycle;
+      wait_flush(3000.0);
+      wait_stream_idle();
+      sb.keep_notes = 0;
+      if (sb.notes.size() != 1 || sb.notes[0].count != 64 ||
+          (sb.notes[0].reason != CLOSE_IDLE && sb.notes[0].reason != CLOSE_FLUSH)) begin
+        fail($sformatf("idle close: flush %0d cycles after the idle close did not leave one frame for flush or idle",
+                       ack - close_cycle));
+        continue;
+      end
+      reasons[sb.notes[0].reason]++;
+      if (ack > close_cycle + 3 && sb.notes[0].reason != CLOSE_IDLE)
+        fail($sformatf("idle close: a flush acknowledged %0d cycles after the idle close took the frame",
+                       ack - close_cycle));
+    end
+
+    // a limit below the payload and the enable in one transfer: full wins
+    set_idle_close(0);
+    notes_start();
+    idle_burst(80);
+    wait_lanes();
+    wait_core(300);
+    reg_write(REG_TIME_INTERVAL, 32'hFFFF);
+    reg_write(REG_PAYLOAD_LIMIT, 32'd70);
+    write_control(reg_image.control | CONTROL_IDLE_CLOSE);
+    wait_settings();
+    wait_ns(1500.0);
+    wait_stream_idle();
+    sb.keep_notes = 0;
+    if (sb.notes.size() != 1 || sb.notes[0].count != 80 || sb.notes[0].reason != CLOSE_FULL)
+      fail("idle close: a frame above a lowered limit and idle did not close full");
+    $display("idle close: frames met by a flush closed for flush %0d times, for idle %0d times",
+             reasons[CLOSE_FLUSH], reasons[CLOSE_IDLE]);
+    reg_write(REG_PAYLOAD_LIMIT, 32'd371);
+    idle_restore();
+  endtask
+
+  // A reset 20 cycles into the idle time of a 64-word frame. A probe seen after 32 idle cycles
+  // is sampled before the reset settings can reach the core, so the frame must still close for idle.
+  task automatic idle_reset_trial(int kind);
+    int started;
+    notes_start();
+    idle_burst(64, 0, (kind < 2) ? 1 : 0, 32);
+    wait_burst();
+    while (core_cycle < idle_last_word_cycle() + 20) @(negedge clk_core);
+    started = frames_started;
+    case (kind)
+      0: reset_mac(16);
+      1: reset_reg(8);
+      default: reset_core(16);
+    endcase
+    if (kind == 2) begin
+      wait_ns(2500.0);
+      if (frames_started != started) fail("idle close: the frame open at rst_core_n was sent");
+      sb.keep_notes = 0;
+    end else begin
+      wait_lanes();
+      idle_drain();
+      idle_judge(64, 1, 1, 1, kind != 0);
+    end
+  endtask
+
+  task automatic idle_close_resets();
+    logic [31:0] value;
+    idle_setup(1);
+    idle_trial(64);
+
+    // rst_mac_n in mid-count changes neither the count nor the enable
+    idle_reset_trial(0);
+
+    // rst_reg_n in mid-count: the count runs on, and the enable holds until the reset settings load
+    idle_reset_trial(1);
+    reg_read(REG_CONTROL, value);
+
+    // rst_core_n in mid-count discards the frame, and the settings copied after it bring the enable back
+    write_control(CONTROL_TRACE_ALL | CONTROL_IDLE_CLOSE);
+    wait_settings();
+    idle_reset_trial(2);
+    push_address(0, 0, 0, idle_read_address, 8'd0, 6'd0);
+    push_address(0, 1, 0, idle_write_address, 8'd0, 6'd0);
+    wait_lanes();
+    idle_drain();
+    idle_trial(64, 1, 32);
+    idle_restore();
+  endtask
+
   // start and watchdog
   initial begin
     errors = 0;
diff -ruN a/tb/btu_tb_pkg.sv b/tb/btu_tb_pkg.sv
--- a/tb/btu_tb_pkg.sv	2026-12-30 00:57:18.766702932 +0000
+++ b/tb/btu_tb_pkg.sv	2026-12-30 00:57:18.787612649 +0000
@@ -19,6 +19,11 @@
   // close reasons
   localparam int CLOSE_FULL = 1;
   localparam int CLOSE_FLUSH = 2;
+  localparam int CLOSE_IDLE = 3;
+
+  // idle close
+  localparam int IDLE_CLOSE_PAYLOAD = 64;
+  localparam int IDLE_CLOSE_CYCLES = 32;
 
   // register numbers
   localparam logic [7:0] REG_CONTROL = 8'h00;
@@ -39,7 +44,8 @@
   // control fields
   localparam logic [31:0] CONTROL_ENABLE = 32'h0000_0001;
   localparam logic [31:0] CONTROL_FLUSH = 32'h0000_0002;
-  localparam logic [31:0] CONTROL_STORED = 32'h0007_3F01;
+  localparam logic [31:0] CONTROL_IDLE_CLOSE = 32'h0000_0004;
+  localparam logic [31:0] CONTROL_STORED = 32'h0007_3F05;
   localparam logic [31:0] CONTROL_RESET = 32'h0007_3F00;
   localparam logic [31:0] CONTROL_TRACE_ALL = 32'h0007_3F01;
 
@@ -557,6 +563,17 @@
       end
     endfunction
 
+    function bit idle_close_between(longint from_cycle, longint to_cycle);
+      int low;
+      int high;
+      int unused;
+      window(from_cycle, low, unused);
+      window(to_cycle, unused, high);
+      for (int i = low; i <= high; i++)
+        if (state[i].loaded && state[i].control[2]) return 1;
+      return 0;
+    endfunction
+
     function bit header_allowed(longint cycle, logic [31:0] w0, logic [31:0] w1, logic [31:0] w2, logic [31:0] w3);
       int low;
       int high;
@@ -625,6 +642,21 @@
     endfunction
   endclass
 
+  // what the idle-close cases read back from a decoded frame
+  class frame_note;
+    int seq;
+    int reason;
+    int count;
+    longint open_ts;
+    bit offset_known;
+    longint offset;
+    longint start_cycle;
+    int record_channel[$];
+    int record_position[$];
+    int record_words[$];
+    longint record_ts[$];
+  endclass
+
   class epoch_check;
     channel_check channel[CHANNELS];
     longint release_cycle;
@@ -749,8 +781,11 @@
     int records[4];
     int flush_frames;
     int full_frames;
+    int idle_frames;
     int exact_frames;
     int largest_full;
+    bit keep_notes;
+    frame_note notes[$];
 
     function new();
       settings = new();
@@ -769,8 +804,10 @@
       for (int k = 0; k < 4; k++) records[k] = 0;
       flush_frames = 0;
       full_frames = 0;
+      idle_frames = 0;
       exact_frames = 0;
       largest_full = 0;
+      keep_notes = 0;
     endfunction
 
     function void start_epoch();
@@ -798,6 +835,7 @@
     function void clear_phase_counts();
       flush_frames = 0;
       full_frames = 0;
+      idle_frames = 0;
       exact_frames = 0;
       largest_full = 0;
     endfunction
@@ -1161,8 +1199,9 @@
       return 0;
     endfunction
 
-    function void take_frame(logic [31:0] words[$], realtime start, longint arrival_cycle);
+    function void take_frame(logic [31:0] words[$], realtime start, longint start_cycle, longint arrival_cycle);
       epoch_check ep;
+      frame_note note;
       int e;
       int seq;
       int count;
@@ -1218,7 +1257,17 @@
       if (count != size - 7) fail($sformatf("frame %0d states %0d payload words but carries %0d", seq, count, size - 7));
       if (reason == CLOSE_FLUSH) flush_frames++;
       else if (reason == CLOSE_FULL) full_frames++;
+      else if (reason == CLOSE_IDLE) idle_frames++;
       else fail($sformatf("frame %0d has close reason %0d", seq, reason));
+      if (reason == CLOSE_IDLE && count < IDLE_CLOSE_PAYLOAD)
+        fail($sformatf("frame %0d closed for idle with %0d payload words", seq, count));
+
+      note = new();
+      note.seq = seq;
+      note.reason = reason;
+      note.count = count;
+      note.open_ts = open_ts;
+      note.start_cycle = start_cycle;
 
       ordered = ep.offset_known && open_ts + ep.offset >= order_from && open_ts + ep.offset <= order_to;
       if (!ordered) order_last = -1;
@@ -1245,6 +1294,10 @@
         take_record(ep, words[position], (n > 1) ? words[position + 1] : 32'h0,
                     (n > 2) ? words[position + 2] : 32'h0, arrival_cycle, ts);
         if (first_ts < 0) first_ts = ts;
+        note.record_channel.push_back(words[position][31:29]);
+        note.record_position.push_back(position - 7);
+        note.record_words.push_back(n);
+        note.record_ts.push_back(ts);
         position += n;
       end
       if (lost_flag != lost_seen) fail($sformatf("frame %0d lost flag %0d, records say %0d", seq, lost_flag, lost_seen));
@@ -1254,6 +1307,13 @@
                        ep.fit_room, first_words));
       ep.fit_pending = 0;
 
+      note.offset_known = ep.offset_known;
+      note.offset = ep.offset;
+      if (keep_notes) notes.push_back(note);
+      if (reason == CLOSE_IDLE &&
+          !settings.idle_close_between(ep.offset_known ? open_ts + ep.offset : ep.release_cycle, arrival_cycle))
+        fail($sformatf("frame %0d closed for idle while CONTROL.IDLE_CLOSE was 0", seq));
+
       if (!ep.offset_known) return;
       if (ep.have_open && open_ts <= ep.last_open_ts)
         fail($sformatf("frame %0d open timestamp %0d is not after the previous frame's %0d", seq, open_ts,
