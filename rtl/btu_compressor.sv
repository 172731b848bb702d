module btu_compressor #(
  parameter int CHANNEL    = 0,
  parameter int HIST_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        channel_active,
  input  logic [15:0] time_interval,
  input  logic [31:0] timestamp,

  input  logic        event_valid,
  output logic        event_ready,
  input  logic        event_kind,
  input  logic [5:0]  event_id,
  input  logic [31:0] event_address,
  input  logic [7:0]  event_length,
  input  logic [1:0]  event_response,
  input  logic        event_last,
  input  logic        event_quiet,
  input  logic        event_lost,
  input  logic        event_far,
  input  logic [1:0]  event_short,
  input  logic [47:0] event_timestamp,

  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_last,
  input  logic        word_ready
);

  localparam logic [2:0] CHANNEL_FIELD = 3'(CHANNEL);
  localparam logic [1:0] KIND_HIT      = 2'd0;
  localparam logic [1:0] KIND_MISS     = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_TIME     = 2'd3;

  logic [2:0][31:0] serial_word;
  logic [1:0]       words_left;
  logic             serializer_free;
  logic             take;

  logic             history_clk;
  logic [31:0]      previous_timestamp;
  logic [15:0]      records_since_time;
  logic             time_sent;
  logic             active_previous;

  logic [HIST_DEPTH-1:0][31:0] history_address;
  logic [HIST_DEPTH-1:0][7:0]  history_length;
  logic [HIST_DEPTH-1:0]       history_valid;
  logic [2:0]                  replace_pointer;

  // serializer output
  assign word_valid = words_left != 2'd0;
  assign word_last  = words_left == 2'd1;
  assign word_data  = serial_word[0];

  // a record is loaded in the cycle in which the last word of the previous one leaves
  assign serializer_free = (words_left == 2'd0) | (words_left == 2'd1 & word_ready);
  assign take = event_valid & serializer_free;

  // time record rule
  // Capture sets the far bit against the event before it in the queue, which is this channel's
  // previous record unless a time record for the head itself has just been sent. The bit is
  // therefore ignored while no event record follows the last time record.
  logic        records_coded;
  logic [15:0] records_next;
  logic        at_interval;
  logic        interval_reached;
  logic        time_needed;

  assign records_next     = records_since_time + 16'd1;
  assign at_interval      = records_since_time >= time_interval;
  assign time_needed      = ~time_sent | interval_reached | (event_far & records_coded);

  assign event_ready = take & ~time_needed;

  // upper == lower + 1 modulo 2^24, from the carry that each bit would need, with no carry chain
  function automatic logic follows(input logic [23:0] upper, input logic [23:0] lower);
    logic [23:0] carry_in;
    logic [22:0] carry_out;
    carry_in  = upper ^ lower ^ 24'd1;
    carry_out = (lower[22:0] & 23'd1) | ((lower[22:0] | 23'd1) & carry_in[22:0]);
    return carry_in == {carry_out, 1'b0};
  endfunction

  // history match, lowest hitting entry
  // The offset lies in -128 to +127 when the upper 24 address bits are equal and the 9-bit
  // difference of the low bytes lies in that range, or when they differ by one and the low-byte
  // difference lies beyond it on the other side. This keeps a 32-bit subtraction per entry out of
  // the one-cycle loop.
  logic [HIST_DEPTH-1:0][8:0]  offset;
  logic [HIST_DEPTH-1:0]       near;
  logic [HIST_DEPTH-1:0]       hit;
  logic [HIST_DEPTH-1:0]       first_hit;
  logic                        hit_any;
  logic [2:0]                  hit_index;
  logic [7:0]                  hit_offset;
  logic [HIST_DEPTH-1:0]       lower_hit;

  for (genvar entry = 0; entry < HIST_DEPTH; entry++) begin : g_match
    assign offset[entry] = {1'b0, event_address[7:0]} - {1'b0, history_address[entry][7:0]};
    assign near[entry] = (event_address[31:8] == history_address[entry][31:8]
                          & offset[entry][8] == offset[entry][7])
                       | (follows(event_address[31:8], history_address[entry][31:8])
                          & offset[entry][8:7] == 2'b10)
                       | (follows(history_address[entry][31:8], event_address[31:8])
                          & offset[entry][8:7] == 2'b01);
    assign hit[entry] = history_valid[entry] & history_length[entry] == event_length & near[entry];
    if (entry == 0) begin : g_first
      assign lower_hit[entry] = 1'b0;
    end else begin : g_next
      assign lower_hit[entry] = lower_hit[entry-1] | hit[entry-1];
    end
    assign first_hit[entry] = hit[entry] & ~lower_hit[entry];
  end

  assign hit_any = |hit;

  always_comb begin
    hit_index  = 3'd0;
    hit_offset = 8'd0;
    for (int entry = 0; entry < HIST_DEPTH; entry++) begin
      hit_index  = hit_index | ({3{first_hit[entry]}} & 3'(entry));
      hit_offset = hit_offset | ({8{first_hit[entry]}} & 8'(offset[entry]));
    end
  end

  // record coding
  // An event record always follows a record less than 2^31 cycles earlier, so the low 32 bits of
  // the timestamps give its delta. Capture has compared the delta with the escape values against
  // the event before it, and after a time record the delta is 0.
  logic [31:0]      delta;
  logic [2:0][31:0] record_word;
  logic [1:0]       record_words;
  logic             delta_short_hit;
  logic             delta_short_miss;
  logic             delta_short_response;
  logic [1:0]       hit_words;
  logic [1:0]       miss_words;
  logic [1:0]       response_words;

  assign delta                = event_timestamp[31:0] - previous_timestamp;
  assign delta_short_hit      = event_short[0] | ~records_coded;
  assign delta_short_miss     = event_short[1] | ~records_coded;
  assign delta_short_response = event_short[0] | ~records_coded;
  assign hit_words            = delta_short_hit ? 2'd1 : 2'd2;
  assign miss_words           = delta_short_miss ? 2'd2 : 2'd3;
  assign response_words       = delta_short_response ? 2'd1 : 2'd2;

  always_comb begin
    record_word = '0;
    if (time_needed) begin
      record_word[0] = {CHANNEL_FIELD, KIND_TIME, 2'd2, 1'b0, 8'd0, event_timestamp[47:32]};
      record_word[1] = event_timestamp[31:0];
      record_words = 2'd2;
    end else if (event_kind) begin
      record_word[0] = {CHANNEL_FIELD, KIND_RESPONSE, response_words, event_lost, event_id,
                        event_last, event_response,
                        delta_short_response ? delta[14:0] : 15'd32767};
      record_word[1] = delta;
      record_words = response_words;
    end else if (hit_any) begin
      record_word[0] = {CHANNEL_FIELD, KIND_HIT, hit_words, event_lost, event_id,
                        event_quiet, hit_index, hit_offset,
                        delta_short_hit ? delta[5:0] : 6'd63};
      record_word[1] = delta;
      record_words = hit_words;
    end else begin
      record_word[0] = {CHANNEL_FIELD, KIND_MISS, miss_words, event_lost, event_id,
                        event_quiet, event_length,
                        delta_short_miss ? delta[8:0] : 9'd511};
      record_word[1] = event_address;
      record_word[2] = delta;
      record_words = miss_words;
    end
  end

  // serializer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= 2'd0;
    end else if (take) begin
      words_left <= record_words;
    end else if (word_valid && word_ready) begin
      words_left <= words_left - 2'd1;
    end
  end

  // The words load whenever the serializer is free, with or without an event, so that the queue's
  // valid and the pop do not drive the 96 load selects. words_left decides what is sent.
  always_ff @(posedge clk) begin
    if (serializer_free) begin
      serial_word <= record_word;
    end else if (word_valid && word_ready) begin
      serial_word[0] <= serial_word[1];
      serial_word[1] <= serial_word[2];
    end
  end

  // time record state, cleared when the channel is enabled or disabled
  // The interval comparison is registered for the count that the next take will see, to keep it
  // out of the path from the queue head to the pop. A new TIME_INTERVAL applies one cycle later.
  // A change of the enable keeps time_sent while the last record coded is a time record whose
  // event has not been coded yet (records_coded low), however long that record waits in the
  // serializer: the event behind it is still coded, and clearing time_sent would put a second
  // time record ahead of it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_previous <= 1'b0;
      time_sent <= 1'b0;
      interval_reached <= 1'b0;
    end else begin
      active_previous <= channel_active;
      if (take && time_needed) begin
        time_sent <= 1'b1;
      end else if (channel_active != active_previous && records_coded) begin
        time_sent <= 1'b0;
      end
      if (take && time_needed) begin
        interval_reached <= 1'b0;
      end else if (take) begin
        interval_reached <= at_interval | (records_next == time_interval);
      end else begin
        interval_reached <= at_interval & records_coded;
      end
    end
  end

  // history group, clocked only when a record is coded
  btu_clock_gate u_clock_gate_history (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
      replace_pointer <= 3'd0;
      records_since_time <= 16'd0;
      records_coded <= 1'b0;
    end else if (time_needed) begin
      history_valid <= '0;
      replace_pointer <= 3'd0;
      records_since_time <= 16'd0;
      records_coded <= 1'b0;
    end else begin
      records_since_time <= records_next;
      records_coded <= 1'b1;
      if (!event_kind && !hit_any) begin
        for (int entry = 0; entry < HIST_DEPTH; entry++) begin
          if (replace_pointer == 3'(entry)) begin
            history_valid[entry] <= 1'b1;
          end
        end
        replace_pointer <= (replace_pointer == 3'(HIST_DEPTH - 1)) ? 3'd0 : replace_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge history_clk) begin
    previous_timestamp <= event_timestamp[31:0];
  end

  // one clock gate per entry, a hit reloads the same length
  // A time record invalidates every entry, so an address written with it is never used.
  for (genvar entry = 0; entry < HIST_DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [31:0] address;
    logic [7:0]  length;

    btu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (take & ~event_kind & (hit_any ? first_hit[entry] : replace_pointer == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address <= event_address;
      length <= event_length;
    end

    assign history_address[entry] = address;
    assign history_length[entry]  = length;
  end

  // latency of an uncontended record
  // This state feeds only the assertions. It follows the first event that arrives while the queue
  // is empty, the serializer idle and the FIFO ready, and counts the words written for it, time
  // record included. The SRAM writes the last word two edges after it leaves here, so 6 cycles is
  // the 8-edge limit. The first word leaves 3 cycles after the handshake, and the exact age is
  // checked as well because a record without a time record meets the limit even one stage later.
  logic [1:0] latency_state;
  logic [2:0] latency_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_state <= 2'd0;
      latency_words <= 3'd0;
    end else if (!word_ready) begin
      latency_state <= 2'd0;
    end else if (!event_valid && !word_valid) begin
      latency_state <= 2'd1;
      latency_words <= 3'd0;
    end else begin
      if (latency_state == 2'd1 && event_valid && event_ready) begin
        latency_state <= 2'd2;
      end else if (latency_state == 2'd2 && word_valid && word_last) begin
        latency_state <= 2'd0;
      end
      if (word_valid) begin
        latency_words <= latency_words + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (latency_state == 2'd2 && word_valid && word_ready && word_last) begin
      assert (timestamp - previous_timestamp <= 32'd6);
      assert (timestamp - previous_timestamp == 32'(latency_words) + 32'd3);
    end
  end

endmodule
