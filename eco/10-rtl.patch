diff -ruN a/rtl/btu.sv b/rtl/btu.sv
--- a/rtl/btu.sv	2026-12-27 06:09:34.533146502 +0000
+++ b/rtl/btu.sv	2026-12-27 06:09:34.544006479 +0000
@@ -132,6 +132,7 @@
   logic [47:0]       mac_destination;
   logic [47:0]       mac_source;
   logic [15:0]       ethertype;
+  logic              idle_close;
   logic              settings_loaded;
   logic              settings_load;
 
@@ -788,6 +789,7 @@
     .scan_en           (scan_en),
     .trace_enable      (trace_enable),
     .payload_limit     (payload_limit),
+    .idle_close        (idle_close),
     .mac_destination   (mac_destination),
     .mac_source        (mac_source),
     .ethertype         (ethertype),
@@ -886,6 +888,7 @@
   logic [47:0]       hold_mac_destination;
   logic [47:0]       hold_mac_source;
   logic [15:0]       hold_ethertype;
+  logic              hold_idle_close;
   logic              flush_request;
   logic              flush_ack;
   logic              status_request;
@@ -919,6 +922,7 @@
     .hold_mac_destination (hold_mac_destination),
     .hold_mac_source      (hold_mac_source),
     .hold_ethertype       (hold_ethertype),
+    .hold_idle_close      (hold_idle_close),
     .flush_request        (flush_request),
     .flush_ack            (flush_ack),
     .status_request       (status_request),
@@ -945,6 +949,7 @@
     .hold_mac_destination (hold_mac_destination),
     .hold_mac_source      (hold_mac_source),
     .hold_ethertype       (hold_ethertype),
+    .hold_idle_close      (hold_idle_close),
     .header_busy          (header_busy),
     .trace_enable         (trace_enable),
     .channel_enable       (channel_enable),
@@ -957,6 +962,7 @@
     .mac_destination      (mac_destination),
     .mac_source           (mac_source),
     .ethertype            (ethertype),
+    .idle_close           (idle_close),
     .settings_loaded      (settings_loaded),
     .settings_load        (settings_load),
     .flush_request        (flush_request),
diff -ruN a/rtl/btu_config.sv b/rtl/btu_config.sv
--- a/rtl/btu_config.sv	2026-12-27 06:09:34.534062818 +0000
+++ b/rtl/btu_config.sv	2026-12-27 06:09:34.546003018 +0000
@@ -17,6 +17,7 @@
   input  logic [47:0]      hold_mac_destination,
   input  logic [47:0]      hold_mac_source,
   input  logic [15:0]      hold_ethertype,
+  input  logic             hold_idle_close,
   input  logic             header_busy,
 
   output logic             trace_enable,
@@ -30,6 +31,7 @@
   output logic [47:0]      mac_destination,
   output logic [47:0]      mac_source,
   output logic [15:0]      ethertype,
+  output logic             idle_close,
   output logic             settings_loaded,
   output logic             settings_load,
 
@@ -123,6 +125,14 @@
     end
   end
 
+  always_ff @(posedge settings_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      idle_close <= 1'b0;
+    end else begin
+      idle_close <= hold_idle_close;
+    end
+  end
+
   always_ff @(posedge settings_clk) begin
     filter_base     <= hold_filter_base;
     filter_limit    <= hold_filter_limit;
diff -ruN a/rtl/btu_packer.sv b/rtl/btu_packer.sv
--- a/rtl/btu_packer.sv	2026-12-27 06:09:34.533524760 +0000
+++ b/rtl/btu_packer.sv	2026-12-27 06:09:42.557308742 +0000
@@ -6,6 +6,7 @@
 
   input  logic             trace_enable,
   input  logic [8:0]       payload_limit,
+  input  logic             idle_close,
   input  logic [47:0]      mac_destination,
   input  logic [47:0]      mac_source,
   input  logic [15:0]      ethertype,
@@ -40,6 +41,9 @@
   localparam logic [8:0] HEADER_WORDS = 9'd7;
   localparam logic [1:0] REASON_FULL  = 2'd1;
   localparam logic [1:0] REASON_FLUSH = 2'd2;
+  localparam logic [1:0] REASON_IDLE  = 2'd3;
+  localparam logic [5:0] IDLE_CYCLES  = 6'd32;
+  localparam logic [8:0] IDLE_PAYLOAD = 9'd64;
   localparam logic [7:0] VERSION      = 8'd1;
 
   typedef enum logic [2:0] {
@@ -168,10 +172,29 @@
   assign marked_done       = &marked_zero;
   assign marked_done_after = &(marked_zero | (pop & marked_one));
 
+  // idle count
+  // the gate stops the count only while no frame is open, and the words
+  // that open the next frame clear it first, so a stale count is never used
+  logic [5:0] idle_count;
+  logic       idle_ready;
+
+  always_ff @(posedge packer_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      idle_count <= '0;
+    end else if (words_waiting) begin
+      idle_count <= '0;
+    end else if (idle_count != IDLE_CYCLES) begin
+      idle_count <= idle_count + 6'd1;
+    end
+  end
+
+  assign idle_ready = idle_close & (idle_count == IDLE_CYCLES) & (reserved >= IDLE_PAYLOAD);
+
   // frame close
   logic decide_next;
   logic close_limit;
   logic close_flush;
+  logic close_idle;
   logic grant_next;
   logic close_no_fit;
   logic close_frame;
@@ -179,9 +202,19 @@
   assign decide_next  = last_word | (state == STATE_OPEN);
   assign close_limit  = decide_next & limit_reached;
   assign close_flush  = decide_next & ~limit_reached & flush_active & marked_done_after;
+  assign close_idle   = decide_next & ~limit_reached & idle_ready;
   assign grant_next   = decide_next & ~limit_reached & ~close_flush & any_candidate;
   assign close_no_fit = grant_next & ~candidate_fits;
-  assign close_frame  = close_limit | close_flush | close_no_fit;
+  assign close_frame  = close_limit | close_flush | close_idle | close_no_fit;
+
+  // A whole record at a prefetch head clears the idle count before it can be granted, so an idle
+  // close never meets a candidate and the grant needs no term for it.
+  always_ff @(posedge packer_clk or negedge rst_n) begin
+    if (!rst_n) begin
+    end else if (close_idle) begin
+      assert (!any_candidate);
+    end
+  end
 
   // frame open
   logic       decide_open;
@@ -313,7 +346,13 @@
     end
 
     if (close_frame) begin
-      close_reason <= close_flush ? REASON_FLUSH : REASON_FULL;
+      if (close_flush) begin
+        close_reason <= REASON_FLUSH;
+      end else if (close_idle) begin
+        close_reason <= REASON_IDLE;
+      end else begin
+        close_reason <= REASON_FULL;
+      end
     end
 
     if (open_frame) begin
diff -ruN a/rtl/btu_regs.sv b/rtl/btu_regs.sv
--- a/rtl/btu_regs.sv	2026-12-27 06:09:34.533638814 +0000
+++ b/rtl/btu_regs.sv	2026-12-27 06:09:34.546529584 +0000
@@ -26,6 +26,7 @@
   output logic [47:0]      hold_mac_destination,
   output logic [47:0]      hold_mac_source,
   output logic [15:0]      hold_ethertype,
+  output logic             hold_idle_close,
 
   output logic             flush_request,
   input  logic             flush_ack,
@@ -164,6 +165,7 @@
 
   // settings registers
   logic              trace_enable;
+  logic              idle_close;
   logic [5:0]        channel_enable;
   logic [2:0]        response_enable;
   logic [8:0]        payload_limit;
@@ -180,10 +182,12 @@
   always_ff @(posedge register_clk[0] or negedge rst_n) begin
     if (!rst_n) begin
       trace_enable    <= 1'b0;
+      idle_close      <= 1'b0;
       channel_enable  <= 6'h3F;
       response_enable <= 3'h7;
     end else begin
       trace_enable    <= write_data_q[0];
+      idle_close      <= write_data_q[2];
       channel_enable  <= write_data_q[13:8];
       response_enable <= write_data_q[18:16];
     end
@@ -315,6 +319,7 @@
 
   always_ff @(posedge hold_clk) begin
     hold_trace_enable    <= trace_enable;
+    hold_idle_close      <= idle_close;
     hold_channel_enable  <= channel_enable;
     hold_response_enable <= response_enable;
     for (int filter = 0; filter < 6; filter++) begin
@@ -404,7 +409,7 @@
   always_comb begin
     read_value = '0;
     case (address_q)
-      ADDRESS_CONTROL:       read_value = {13'd0, response_enable, 2'd0, channel_enable, 6'd0, flush_bit, trace_enable};
+      ADDRESS_CONTROL:       read_value = {13'd0, response_enable, 2'd0, channel_enable, 5'd0, idle_close, flush_bit, trace_enable};
       ADDRESS_STATUS:        read_value = {VERSION, 12'd0, 4'(HIST_DEPTH), 6'd0, settings_pending, flush_bit};
       ADDRESS_PAYLOAD_LIMIT: read_value = {23'd0, payload_limit};
       ADDRESS_TIME_INTERVAL: read_value = {16'd0, time_interval};
