module btu_packer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_sync_n,
  input  logic             scan_en,

  input  logic             trace_enable,
  input  logic [8:0]       payload_limit,
  input  logic [47:0]      mac_destination,
  input  logic [47:0]      mac_source,
  input  logic [15:0]      ethertype,
  input  logic [47:0]      timestamp,
  output logic             header_busy,

  input  logic [5:0]       head_valid,
  input  logic [5:0][1:0]  head_words,
  input  logic [5:0][31:0] head_data,
  input  logic [5:0]       next_valid,
  input  logic [5:0][1:0]  next_words,
  input  logic [5:0][9:0]  pending_words,
  output logic [5:0]       pop,

  output logic [1:0]       fb_write_enable,
  output logic [8:0]       fb_write_address,
  output logic [31:0]      fb_write_data,

  output logic [1:0]       buffer_full,
  output logic [8:0]       buffer_length_0,
  output logic [8:0]       buffer_length_1,
  output logic [1:0]       buffer_sequence_0,
  output logic [1:0]       buffer_sequence_1,
  input  logic [1:0]       buffer_reading,
  input  logic [1:0]       buffer_sent,

  input  logic             flush_start,
  output logic             flush_done,
  output logic [31:0]      frame_count
);

  localparam logic [8:0] HEADER_WORDS = 9'd7;
  localparam logic [1:0] REASON_FULL  = 2'd1;
  localparam logic [1:0] REASON_FLUSH = 2'd2;
  localparam logic [7:0] VERSION      = 8'd1;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_HEADER,
    STATE_MOVE,
    STATE_OPEN,
    STATE_CLOSE
  } state_t;

  state_t            state;
  logic [2:0]        header_step;
  logic [5:0]        grant;
  logic [4:0]        last_grant;
  logic              grant_held;
  logic [1:0]        words_left;
  logic              first_word;
  logic [8:0]        reserved;
  logic [8:0]        write_pointer;
  logic              active_buffer;
  logic [1:0]        filling;
  logic [1:0]        draining;
  logic [1:0]        quiet;
  logic [1:0]        close_reason;
  logic              frame_lost;
  logic [47:0]       open_time;
  logic              flush_active;
  logic [5:0][9:0]   marked;

  // buffer levels from the output side
  logic [1:0] reading_seen;
  logic [1:0] sent_seen;

  btu_sync #(.WIDTH(4)) u_sync_mac (
    .clk (clk),
    .d   ({buffer_reading, buffer_sent}),
    .q   ({reading_seen, sent_seen})
  );

  // packer clock gate
  logic words_waiting;
  logic handshake_busy;
  logic packer_enable;
  logic packer_clk;

  assign words_waiting  = |pending_words;
  assign handshake_busy = |{buffer_full, draining, reading_seen, sent_seen};
  // open during reset too, so that the packer is reset from any start state
  assign packer_enable  = trace_enable | words_waiting | (state != STATE_IDLE) | grant_held
                        | flush_active | flush_start | handshake_busy | ~rst_n;

  btu_clock_gate u_gate_packer (
    .clk         (clk),
    .enable      (packer_enable),
    .test_enable (scan_en),
    .gated_clk   (packer_clk)
  );

  // round-robin arbiter
  logic       moving;
  logic       last_word;
  logic [5:0] eligible;
  logic [5:0] after_last;
  logic [5:0] upper;
  logic [5:0] pick_from;
  logic [5:0] candidate;
  logic       any_candidate;

  assign moving    = (state == STATE_MOVE);
  assign last_word = moving & (words_left == 2'd1);

  // the channel that pops its last word now offers the record behind it
  assign eligible = (head_valid & ~pop) | (next_valid & pop);

  // channel 5 is not stored, because after it the search starts at channel 0
  for (genvar channel = 0; channel < 6; channel++) begin : g_after_last
    if (channel == 0) begin : g_first
      assign after_last[channel] = 1'b0;
    end else begin : g_next
      assign after_last[channel] = |last_grant[channel - 1:0];
    end
  end

  assign upper         = eligible & after_last;
  assign pick_from     = (|upper) ? upper : eligible;
  assign candidate     = pick_from & ~(pick_from - 6'd1);
  assign any_candidate = |eligible;

  // room left in the frame
  logic [9:0]      room;
  logic            limit_reached;
  logic [5:0][1:0] offered_words;
  logic [5:0]      fits;
  logic [1:0]      candidate_words;
  logic            candidate_fits;

  assign room          = {1'b0, payload_limit} - {1'b0, reserved};
  assign limit_reached = room[9] | (room == 10'd0);

  always_comb begin
    candidate_words = '0;
    for (int channel = 0; channel < 6; channel++) begin
      offered_words[channel] = pop[channel] ? next_words[channel] : head_words[channel];
      fits[channel] = ~room[9] & ({8'd0, offered_words[channel]} <= room);
      if (candidate[channel]) begin
        candidate_words = candidate_words | offered_words[channel];
      end
    end
  end

  assign candidate_fits = |(candidate & fits);

  // flush marking
  logic [5:0] marked_zero;
  logic [5:0] marked_one;
  logic       marked_done;
  logic       marked_done_after;

  always_comb begin
    for (int channel = 0; channel < 6; channel++) begin
      marked_zero[channel] = (marked[channel] == 10'd0);
      marked_one[channel]  = (marked[channel] == 10'd1);
    end
  end

  assign marked_done       = &marked_zero;
  assign marked_done_after = &(marked_zero | (pop & marked_one));

  // frame close
  logic decide_next;
  logic close_limit;
  logic close_flush;
  logic grant_next;
  logic close_no_fit;
  logic close_frame;

  assign decide_next  = last_word | (state == STATE_OPEN);
  assign close_limit  = decide_next & limit_reached;
  assign close_flush  = decide_next & ~limit_reached & flush_active & marked_done_after;
  assign grant_next   = decide_next & ~limit_reached & ~close_flush & any_candidate;
  assign close_no_fit = grant_next & ~candidate_fits;
  assign close_frame  = close_limit | close_flush | close_no_fit;

  // frame open
  logic       decide_open;
  logic [1:0] free;
  logic       open_buffer;
  logic       open_held;
  logic       grant_open;
  logic       open_frame;
  logic       grant_now;
  logic [1:0] open_words;

  assign decide_open = (state == STATE_IDLE) | (state == STATE_CLOSE);
  assign free        = ~buffer_full & ~filling & ~draining;
  assign open_buffer = free[~active_buffer] ? ~active_buffer : active_buffer;
  assign open_held   = decide_open & grant_held & (|free);
  assign grant_open  = decide_open & ~grant_held & (|free) & any_candidate;
  assign open_frame  = open_held | grant_open;
  assign grant_now   = grant_next | grant_open;
  assign open_words  = grant_held ? words_left : candidate_words;

  logic [31:0] record_word;

  always_comb begin
    record_word = '0;
    for (int channel = 0; channel < 6; channel++) begin
      if (grant[channel]) begin
        record_word = record_word | head_data[channel];
      end
    end
  end

  assign flush_done  = flush_active & marked_done & decide_open;
  assign header_busy = (state == STATE_HEADER) & (header_step < 3'd3);
  assign pop         = moving ? grant : 6'd0;

  // control
  always_ff @(posedge packer_clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= STATE_IDLE;
      last_grant   <= '0;
      grant_held   <= 1'b0;
      flush_active <= 1'b0;
      frame_count  <= '0;
      active_buffer <= 1'b0;
    end else begin
      if (open_frame) begin
        active_buffer <= open_buffer;
      end

      case (state)
        STATE_IDLE: begin
          if (open_frame) begin
            state <= STATE_HEADER;
          end
        end
        STATE_HEADER: begin
          if (header_step == 3'd6) begin
            state <= STATE_MOVE;
          end
        end
        STATE_MOVE,
        STATE_OPEN: begin
          if (close_frame) begin
            state <= STATE_CLOSE;
          end else if (grant_next) begin
            state <= STATE_MOVE;
          end else if (decide_next) begin
            state <= STATE_OPEN;
          end
        end
        default: begin
          if (open_frame) begin
            state <= STATE_HEADER;
          end else begin
            state <= STATE_IDLE;
          end
        end
      endcase

      if (grant_now) begin
        last_grant <= candidate[4:0];
      end

      if (close_no_fit) begin
        grant_held <= 1'b1;
      end else if (open_held) begin
        grant_held <= 1'b0;
      end

      if (flush_start) begin
        flush_active <= 1'b1;
      end else if (flush_done) begin
        flush_active <= 1'b0;
      end

      if (state == STATE_CLOSE) begin
        frame_count <= frame_count + 32'd1;
      end
    end
  end

  // record and frame pointers
  always_ff @(posedge packer_clk) begin
    if (grant_now) begin
      grant      <= candidate;
      words_left <= candidate_words;
    end else if (moving) begin
      words_left <= words_left - 2'd1;
    end

    first_word <= (state == STATE_HEADER) | (grant_next & candidate_fits);

    if (open_frame) begin
      reserved <= {7'd0, open_words};
    end else if (grant_next & candidate_fits) begin
      reserved <= reserved + {7'd0, candidate_words};
    end

    if (open_frame) begin
      write_pointer <= HEADER_WORDS;
    end else if (moving) begin
      write_pointer <= write_pointer + 9'd1;
    end

    if (open_frame) begin
      header_step <= '0;
    end else if (state == STATE_HEADER) begin
      header_step <= header_step + 3'd1;
    end

    if (close_frame) begin
      close_reason <= close_flush ? REASON_FLUSH : REASON_FULL;
    end

    if (open_frame) begin
      frame_lost <= 1'b0;
    end else if (moving & first_word & record_word[24]) begin
      frame_lost <= 1'b1;
    end

    if ((state == STATE_HEADER) && (header_step == 3'd0)) begin
      open_time <= timestamp;
    end
  end

  // held data for the output side, loaded one edge before full rises
  always_ff @(posedge packer_clk) begin
    if (close_frame && !active_buffer) begin
      buffer_length_0   <= reserved + HEADER_WORDS;
      buffer_sequence_0 <= frame_count[1:0];
    end
    if (close_frame && active_buffer) begin
      buffer_length_1   <= reserved + HEADER_WORDS;
      buffer_sequence_1 <= frame_count[1:0];
    end
  end

  // buffer ownership
  // after a core reset, and after sent falls, a buffer is taken back only
  // when reading and sent have both been seen low on two edges in a row,
  // because the two levels cross separately and may resolve a cycle apart
  always_ff @(posedge packer_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= '0;
      filling     <= '0;
      draining    <= '1;
      quiet       <= '0;
    end else begin
      quiet <= ~reading_seen & ~sent_seen;

      for (int buffer = 0; buffer < 2; buffer++) begin
        if ((state == STATE_CLOSE) && (active_buffer == buffer[0])) begin
          buffer_full[buffer] <= 1'b1;
        end else if (buffer_full[buffer] & sent_seen[buffer]) begin
          buffer_full[buffer] <= 1'b0;
        end

        if (buffer_full[buffer] & sent_seen[buffer]) begin
          draining[buffer] <= 1'b1;
        end else if (quiet[buffer] & ~reading_seen[buffer] & ~sent_seen[buffer]) begin
          draining[buffer] <= 1'b0;
        end

        if (open_frame && (open_buffer == buffer[0])) begin
          filling[buffer] <= 1'b1;
        end else if ((state == STATE_CLOSE) && (active_buffer == buffer[0])) begin
          filling[buffer] <= 1'b0;
        end
      end
    end
  end

  // flush marks, in words per channel
  // The count less the word that pops now is taken from the pending count
  // alone and only selected by pop, so that the grant register reaches the
  // mark through a multiplexer instead of the ten-bit borrow chain (see
  // the specification, "RTL freeze").
  logic [5:0][9:0] pending_less_one;

  always_comb begin
    for (int channel = 0; channel < 6; channel++) begin
      pending_less_one[channel] = (pending_words[channel] != 10'd0) ? pending_words[channel] - 10'd1 : 10'd0;
    end
  end

  always_ff @(posedge packer_clk) begin
    for (int channel = 0; channel < 6; channel++) begin
      if (flush_start) begin
        marked[channel] <= pop[channel] ? pending_less_one[channel] : pending_words[channel];
      end else if (pending_words[channel] == 10'd0) begin
        marked[channel] <= '0;
      end else if (pop[channel] & ~marked_zero[channel]) begin
        marked[channel] <= marked[channel] - 10'd1;
      end
    end
  end

  // frame buffer write port
  logic [31:0] header_word;
  logic [31:0] close_word;

  always_comb begin
    case (header_step)
      3'd0:    header_word = {mac_destination[23:16], mac_destination[31:24], mac_destination[39:32], mac_destination[47:40]};
      3'd1:    header_word = {mac_source[39:32], mac_source[47:40], mac_destination[7:0], mac_destination[15:8]};
      3'd2:    header_word = {mac_source[7:0], mac_source[15:8], mac_source[23:16], mac_source[31:24]};
      3'd3:    header_word = {8'd0, VERSION, ethertype[7:0], ethertype[15:8]};
      3'd4:    header_word = frame_count;
      3'd5:    header_word = {open_time[47:32], 16'd0};
      default: header_word = open_time[31:0];
    endcase
  end

  assign close_word = {open_time[47:32], close_reason, frame_lost, 4'd0, reserved};

  always_ff @(posedge packer_clk) begin
    if (!rst_sync_n) begin
      fb_write_enable <= '0;
    end else begin
      fb_write_enable <= '0;
      if ((state == STATE_HEADER) || moving || (state == STATE_CLOSE)) begin
        fb_write_enable[active_buffer] <= 1'b1;
      end
    end
  end

  always_ff @(posedge packer_clk) begin
    case (state)
      STATE_HEADER: begin
        fb_write_address <= {6'd0, header_step};
        fb_write_data    <= header_word;
      end
      STATE_CLOSE: begin
        fb_write_address <= 9'd5;
        fb_write_data    <= close_word;
      end
      default: begin
        fb_write_address <= write_pointer;
        fb_write_data    <= record_word;
      end
    endcase
  end

endmodule
