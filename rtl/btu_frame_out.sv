module btu_frame_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,

  input  logic [1:0]  buffer_full,
  input  logic [8:0]  buffer_length_0,
  input  logic [8:0]  buffer_length_1,
  input  logic [1:0]  buffer_sequence_0,
  input  logic [1:0]  buffer_sequence_1,
  output logic [1:0]  buffer_reading,
  output logic [1:0]  buffer_sent,

  output logic [1:0]  fb_read_enable,
  output logic [8:0]  fb_read_address,
  input  logic [31:0] fb_read_data_0,
  input  logic [31:0] fb_read_data_1,

  output logic [31:0] fs_tdata,
  output logic        fs_tvalid,
  output logic        fs_tlast,
  input  logic        fs_tready
);

  // words issued and not yet taken: read pins, macro, pin register, skid, output
  localparam logic [2:0] OUTSTANDING_LIMIT = 3'd4;

  logic [1:0] full_seen;

  btu_sync #(.WIDTH(2)) u_sync_core (
    .clk (clk),
    .d   (buffer_full),
    .q   (full_seen)
  );

  // frame selection
  logic       sending;
  logic       current;
  logic [1:0] ready;
  logic       older;
  logic       start_buffer;
  logic       start;
  logic       take;
  logic       frame_end;

  assign ready        = full_seen & ~buffer_sent;
  assign older        = (buffer_sequence_1 == 2'(buffer_sequence_0 + 2'd1)) ? 1'b0 : 1'b1;
  assign start_buffer = (&ready) ? older : ready[1];
  assign start        = ~sending & (|ready) & rst_sync_n;
  assign take         = fs_tvalid & fs_tready;
  assign frame_end    = take & fs_tlast;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending        <= 1'b0;
      current        <= 1'b0;
      buffer_reading <= '0;
      buffer_sent    <= '0;
    end else begin
      if (start) begin
        sending <= 1'b1;
        current <= start_buffer;
      end else if (frame_end) begin
        sending <= 1'b0;
      end

      for (int buffer = 0; buffer < 2; buffer++) begin
        if (start && (start_buffer == buffer[0])) begin
          buffer_reading[buffer] <= 1'b1;
        end else if (frame_end && (current == buffer[0])) begin
          buffer_reading[buffer] <= 1'b0;
        end

        if (frame_end && (current == buffer[0])) begin
          buffer_sent[buffer] <= 1'b1;
        end else if (!full_seen[buffer]) begin
          buffer_sent[buffer] <= 1'b0;
        end
      end
    end
  end

  // read issue
  // the issue decision sees this cycle's take, so that four words in flight
  // are enough for one word per cycle with only two skid entries
  logic [8:0] remaining;
  logic [8:0] read_pointer;
  logic [2:0] outstanding;
  logic       issue;
  logic       issue_last;

  assign issue      = sending & (remaining != 9'd0) & ((outstanding != OUTSTANDING_LIMIT) | take);
  assign issue_last = (remaining == 9'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining   <= '0;
      outstanding <= '0;
    end else begin
      if (start) begin
        remaining <= start_buffer ? buffer_length_1 : buffer_length_0;
      end else if (issue) begin
        remaining <= remaining - 9'd1;
      end

      outstanding <= outstanding + {2'd0, issue} - {2'd0, take};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_pointer <= '0;
    end else if (issue) begin
      read_pointer <= read_pointer + 9'd1;
    end
  end

  // port B pins, reset in step with the clock
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fb_read_enable  <= '0;
      fb_read_address <= '0;
    end else begin
      fb_read_enable  <= {issue & current, issue & ~current};
      fb_read_address <= read_pointer;
    end
  end

  // read data registered at the macro pins
  // a word stays in the pin register while no new read is issued, because
  // the macro output holds the last word read
  logic [31:0] pin_data_0;
  logic [31:0] pin_data_1;
  logic [31:0] pin_word;

  always_ff @(posedge clk) begin
    pin_data_0 <= fb_read_data_0;
    pin_data_1 <= fb_read_data_1;
  end

  assign pin_word = current ? pin_data_1 : pin_data_0;

  logic read_last;
  logic macro_valid;
  logic macro_last;
  logic pin_valid;
  logic pin_last;
  logic move;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last   <= 1'b0;
      macro_valid <= 1'b0;
      macro_last  <= 1'b0;
      pin_valid   <= 1'b0;
      pin_last    <= 1'b0;
    end else begin
      read_last   <= issue & issue_last;
      macro_valid <= |fb_read_enable;
      macro_last  <= read_last;

      if (macro_valid) begin
        pin_valid <= 1'b1;
        pin_last  <= macro_last;
      end else if (move) begin
        pin_valid <= 1'b0;
      end
    end
  end

  // skid buffer and stream register
  logic [1:0]  skid_count;
  logic        skid_read;
  logic        skid_write;
  logic [31:0] skid_data [2];
  logic [1:0]  skid_last;
  logic        skid_empty;
  logic        load_output;
  logic        push;
  logic        skid_pop;

  assign skid_empty  = (skid_count == 2'd0);
  assign move        = pin_valid & ({1'b0, fs_tvalid} + skid_count != 2'd3);
  assign load_output = take | ~fs_tvalid;
  assign skid_pop    = load_output & ~skid_empty;
  assign push        = move & ~(load_output & skid_empty);

  // the free entry is written on every move, and kept only on a push
  always_ff @(posedge clk) begin
    if (move) begin
      skid_data[skid_write] <= pin_word;
      skid_last[skid_write] <= pin_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      skid_count <= skid_count + {1'b0, push} - {1'b0, skid_pop};
      if (push) begin
        skid_write <= ~skid_write;
      end
      if (skid_pop) begin
        skid_read <= ~skid_read;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_tvalid <= 1'b0;
      fs_tlast  <= 1'b0;
    end else if (load_output) begin
      fs_tvalid <= ~skid_empty | move;
      fs_tlast  <= skid_empty ? (move & pin_last) : skid_last[skid_read];
    end
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      fs_tdata <= skid_empty ? pin_word : skid_data[skid_read];
    end
  end

endmodule
