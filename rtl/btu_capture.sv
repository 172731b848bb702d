module btu_capture #(
  parameter int PORT = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             count_rst_n,
  input  logic             scan_en,

  input  logic             arvalid,
  input  logic             arready,
  input  logic [31:0]      araddr,
  input  logic [7:0]       arlen,
  input  logic [5:0]       arid,
  input  logic             rvalid,
  input  logic             rready,
  input  logic [5:0]       rid,
  input  logic [1:0]       rresp,
  input  logic             rlast,
  input  logic             awvalid,
  input  logic             awready,
  input  logic [31:0]      awaddr,
  input  logic [7:0]       awlen,
  input  logic [5:0]       awid,
  input  logic             bvalid,
  input  logic             bready,
  input  logic [5:0]       bid,
  input  logic [1:0]       bresp,

  input  logic             trace_enable,
  input  logic [5:0]       channel_enable,
  input  logic [2:0]       response_enable,
  input  logic             settings_loaded,
  input  logic             settings_load,
  input  logic [5:0][31:0] filter_base,
  input  logic [5:0][31:0] filter_limit,
  input  logic [5:0]       filter_enable,
  input  logic [47:0]      timestamp,

  output logic             event_valid_rd,
  input  logic             event_ready_rd,
  output logic             event_kind_rd,
  output logic [5:0]       event_id_rd,
  output logic [31:0]      event_address_rd,
  output logic [7:0]       event_length_rd,
  output logic [1:0]       event_response_rd,
  output logic             event_last_rd,
  output logic             event_quiet_rd,
  output logic             event_lost_rd,
  output logic             event_far_rd,
  output logic [1:0]       event_short_rd,
  output logic [47:0]      event_timestamp_rd,
  output logic             channel_active_rd,
  output logic [15:0]      drop_count_rd,

  output logic             event_valid_wr,
  input  logic             event_ready_wr,
  output logic             event_kind_wr,
  output logic [5:0]       event_id_wr,
  output logic [31:0]      event_address_wr,
  output logic [7:0]       event_length_wr,
  output logic [1:0]       event_response_wr,
  output logic             event_last_wr,
  output logic             event_quiet_wr,
  output logic             event_lost_wr,
  output logic             event_far_wr,
  output logic [1:0]       event_short_wr,
  output logic [47:0]      event_timestamp_wr,
  output logic             channel_active_wr,
  output logic [15:0]      drop_count_wr
);

  // A response keeps its code in length bits 1:0, and flag is quiet for an address, last for a
  // response. far_apart and short_delta give the distance in cycles from the event written before
  // it: far_apart is set at 2^31 or more, short_delta bit 0 below 63 for an address or 32,767 for
  // a response, bit 1 below 511.
  typedef struct packed {
    logic        kind;
    logic [5:0]  id;
    logic [31:0] address;
    logic [7:0]  length;
    logic        flag;
    logic        lost;
    logic        far_apart;
    logic [1:0]  short_delta;
    logic [47:0] timestamp;
  } queue_entry_t;

  localparam int QUEUE_DEPTH = 4;

  // channel 0 is the read channel (AR, R), channel 1 the write channel (AW, B)
  logic [1:0]       address_valid_in;
  logic [1:0]       address_ready_in;
  logic [1:0][31:0] address_in;
  logic [1:0][7:0]  length_in;
  logic [1:0][5:0]  address_id_in;
  logic [1:0]       response_valid_in;
  logic [1:0]       response_ready_in;
  logic [1:0][5:0]  response_id_in;
  logic [1:0][1:0]  response_code_in;
  logic [1:0]       event_ready;

  assign address_valid_in  = {awvalid, arvalid};
  assign address_ready_in  = {awready, arready};
  assign address_in        = {awaddr, araddr};
  assign length_in         = {awlen, arlen};
  assign address_id_in     = {awid, arid};
  assign response_valid_in = {bvalid, rvalid};
  assign response_ready_in = {bready, rready};
  assign response_id_in    = {bid, rid};
  assign response_code_in  = {bresp, rresp};
  assign event_ready       = {event_ready_wr, event_ready_rd};

  logic               filters_on;
  logic [1:0]         active_now;
  logic [1:0]         head_valid;
  queue_entry_t [1:0] head;
  logic [1:0]         channel_active;
  logic [1:0][15:0]   drop_count;

  assign filters_on = filter_enable[2*PORT] | filter_enable[2*PORT+1];
  assign active_now = {2{trace_enable & settings_loaded}} & channel_enable[2*PORT+1:2*PORT];

  // input registers for the handshakes and the outstanding counts stay on the free-running clock
  // They are cleared by the block reset alone and keep counting through a core reset alone,
  // because transactions issued before such a reset end after it.
  logic rlast_q;

  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      rlast_q <= 1'b0;
    end else begin
      rlast_q <= rlast;
    end
  end

  // timestamp of edge 0, as the queue write at edge 2 sees it
  logic        timestamp_clk;
  logic [47:0] timestamp_q;

  btu_clock_gate u_clock_gate_timestamp (
    .clk         (clk),
    .enable      (|active_now),
    .test_enable (scan_en),
    .gated_clk   (timestamp_clk)
  );

  always_ff @(posedge timestamp_clk) begin
    timestamp_q <= timestamp;
  end

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel

    logic        address_valid_q;
    logic        address_ready_q;
    logic        response_valid_q;
    logic        response_ready_q;
    logic [31:0] address_q;
    logic [7:0]  length_q;
    logic [5:0]  address_id_q;
    logic [5:0]  response_id_q;
    logic [1:0]  response_code_q;
    logic        response_last;

    logic        capture_clk;
    logic        active_q;
    logic [8:0]  outstanding;
    logic        address_handshake;
    logic        response_handshake;
    logic        response_closes;
    logic        quiet;
    logic        filter_pass;
    logic        address_traced;
    logic        response_traced;

    logic        address_traced_q;
    logic        response_traced_q;
    logic [31:0] stage_address;
    logic [7:0]  stage_length;
    logic [5:0]  stage_address_id;
    logic        stage_quiet;
    logic [5:0]  stage_response_id;
    logic [1:0]  stage_response_code;
    logic        stage_response_last;

    queue_entry_t [QUEUE_DEPTH-1:0] queue;
    logic [2:0]  count;
    logic        lost_pending;
    logic [15:0] dropped;
    logic        write_any;
    logic [15:0] since_low;
    logic [15:0] since_high;
    logic        since_carry;
    logic        far_apart;
    logic [1:0]  short_address;
    logic        short_response;
    logic        pop;
    logic [2:0]  level;
    logic        write_address;
    logic        write_response;
    logic        drop_address;
    logic        drop_response;
    logic [2:0]  response_level;
    logic [15:0] drop_plus_one;
    logic [15:0] drop_plus_two;
    queue_entry_t address_entry;
    queue_entry_t response_entry;

    // capture group, open while tracing, while an event is staged or while the queue drains
    // It is also open at a settings load, so that a channel enabled by the load has the data of a
    // handshake sampled at the same edge.
    btu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (active_now[channel] | settings_load | address_traced_q | response_traced_q
                    | (count != 3'd0)),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    // edge 0, input registers, the handshake levels on the count's reset
    always_ff @(posedge clk or negedge count_rst_n) begin
      if (!count_rst_n) begin
        address_valid_q  <= 1'b0;
        address_ready_q  <= 1'b0;
        response_valid_q <= 1'b0;
        response_ready_q <= 1'b0;
      end else begin
        address_valid_q  <= address_valid_in[channel];
        address_ready_q  <= address_ready_in[channel];
        response_valid_q <= response_valid_in[channel];
        response_ready_q <= response_ready_in[channel];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active_q <= 1'b0;
      end else begin
        active_q <= active_now[channel];
      end
    end

    always_ff @(posedge capture_clk) begin
      address_q       <= address_in[channel];
      length_q        <= length_in[channel];
      address_id_q    <= address_id_in[channel];
      response_id_q   <= response_id_in[channel];
      response_code_q <= response_code_in[channel];
    end

    if (channel == 0) begin : g_read
      assign response_last = rlast_q;
    end else begin : g_write
      assign response_last = 1'b1;
    end

    // handshakes
    assign address_handshake  = address_valid_q & address_ready_q;
    assign response_handshake = response_valid_q & response_ready_q;
    assign response_closes    = response_handshake & response_last;

    // outstanding transactions, the response of a cycle counted first
    always_ff @(posedge clk or negedge count_rst_n) begin
      if (!count_rst_n) begin
        outstanding <= 9'd0;
      end else begin
        case ({address_handshake, response_closes})
          2'b10: begin
            if (outstanding != 9'd511) begin
              outstanding <= outstanding + 9'd1;
            end
          end
          2'b01: begin
            if (outstanding != 9'd0) begin
              outstanding <= outstanding - 9'd1;
            end
          end
          2'b11: begin
            if (outstanding == 9'd0) begin
              outstanding <= 9'd1;
            end
          end
          default: begin
          end
        endcase
      end
    end

    assign quiet = (outstanding == 9'd0) | (outstanding == 9'd1 & response_closes);

    // edge 1, trace decision
    // Every term uses the settings in force after edge 0, so all handshakes of a port sampled at
    // one edge are judged by the same settings, including on a channel that the load enabled.
    assign filter_pass = ~filters_on
                       | (filter_enable[2*PORT]
                          & address_q >= filter_base[2*PORT]
                          & address_q <= filter_limit[2*PORT])
                       | (filter_enable[2*PORT+1]
                          & address_q >= filter_base[2*PORT+1]
                          & address_q <= filter_limit[2*PORT+1]);

    assign address_traced = address_handshake & active_now[channel] & filter_pass;

    assign response_traced = response_handshake
                           & (response_last | response_code_q != 2'b00)
                           & active_now[channel]
                           & response_enable[PORT]
                           & ~filters_on;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        address_traced_q  <= 1'b0;
        response_traced_q <= 1'b0;
      end else begin
        address_traced_q  <= address_traced;
        response_traced_q <= response_traced;
      end
    end

    always_ff @(posedge capture_clk) begin
      stage_address       <= address_q;
      stage_length        <= length_q;
      stage_address_id    <= address_id_q;
      stage_quiet         <= quiet;
      stage_response_id   <= response_id_q;
      stage_response_code <= response_code_q;
      stage_response_last <= response_last;
    end

    // edge 2, queue slots, an entry popped in this cycle is free for a write
    assign pop            = event_ready[channel];
    assign level          = count - {2'b00, pop};
    assign write_address  = address_traced_q & (level != 3'd4);
    assign response_level = level + {2'b00, write_address};
    assign write_response = response_traced_q & (response_level != 3'd4);
    assign drop_address   = address_traced_q & ~write_address;
    assign drop_response  = response_traced_q & ~write_response;

    // distance to the last event written, a response behind an address of the same cycle is near
    // Every written event is written at its edge 2, so the distance between the timestamps of two
    // written events equals the number of clk_core cycles between their writes. The distance is
    // therefore counted, from 1 in the cycle after a write, and saturates at 2^31: far_apart and
    // short_delta are compares of registers, where a 32-bit subtraction of the timestamps had been
    // a borrow chain of about 30 cells (run route-13). The count runs on the free-running clock,
    // since a gated clock would miss cycles in which the channel is idle, and starts saturated
    // after a core reset. The 16-bit halves step together through a registered carry, as in
    // btu_timestamp.
    assign write_any      = write_address | write_response;
    assign far_apart      = since_high[15];
    assign short_address  = {since_high == 16'd0 && since_low < 16'd511,
                             since_high == 16'd0 && since_low < 16'd63};
    assign short_response = since_high == 16'd0 && since_low < 16'd32767;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        since_low   <= 16'd0;
        since_high  <= 16'h8000;
        since_carry <= 1'b0;
      end else if (write_any) begin
        since_low   <= 16'd1;
        since_high  <= 16'd0;
        since_carry <= 1'b0;
      end else if (!since_high[15]) begin
        since_low   <= since_low + 16'd1;
        since_carry <= since_low == 16'hfffe;
        if (since_carry) begin
          since_high <= since_high + 16'd1;
        end
      end
    end

    assign address_entry = '{
      1'b0,
      stage_address_id,
      stage_address,
      stage_length,
      stage_quiet,
      lost_pending,
      far_apart,
      short_address,
      timestamp_q
    };

    assign response_entry = '{
      1'b1,
      stage_response_id,
      stage_address,
      {stage_length[7:2], stage_response_code},
      stage_response_last,
      lost_pending & ~write_address,
      far_apart & ~write_address,
      {2{short_response | write_address}},
      timestamp_q
    };

    // event queue, entry 0 is the head
    // The entries move towards the head at a pop, so the compressor reads the head straight from
    // flops. A multiplexer on a head pointer would put a select with hundreds of loads in front of
    // the compressor's own logic.
    for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
      logic         entry_clk;
      queue_entry_t entry;
      logic         load_address;
      logic         load_response;
      logic         move;

      assign load_address  = write_address & (level == 3'(slot));
      assign load_response = write_response & (response_level == 3'(slot));

      btu_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (load_address | load_response | move),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      if (slot == QUEUE_DEPTH - 1) begin : g_last
        assign move = 1'b0;

        always_ff @(posedge entry_clk) begin
          entry <= load_address ? address_entry : response_entry;
        end
      end else begin : g_inner
        assign move = pop & (count > 3'(slot + 1));

        always_ff @(posedge entry_clk) begin
          if (load_address) begin
            entry <= address_entry;
          end else if (load_response) begin
            entry <= response_entry;
          end else begin
            entry <= queue[slot+1];
          end
        end
      end

      assign queue[slot] = entry;
    end

    // drops and the lost flag
    assign drop_plus_one = (dropped == 16'hFFFF) ? 16'hFFFF : dropped + 16'd1;
    assign drop_plus_two = (dropped >= 16'hFFFE) ? 16'hFFFF : dropped + 16'd2;

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 3'd0;
        lost_pending <= 1'b0;
        dropped <= 16'd0;
      end else begin
        count <= response_level + {2'b00, write_response};
        lost_pending <= drop_address | drop_response | (lost_pending & ~write_address & ~write_response);
        if (drop_address && drop_response) begin
          dropped <= drop_plus_two;
        end else if (drop_address || drop_response) begin
          dropped <= drop_plus_one;
        end
      end
    end

    assign head_valid[channel]     = count != 3'd0;
    assign head[channel]           = queue[0];
    assign channel_active[channel] = active_q;
    assign drop_count[channel]     = dropped;

    // the compressor only takes a head that exists
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
      end else if (event_ready[channel]) begin
        assert (count != 3'd0);
      end
    end

  end

  // head of each queue
  assign event_valid_rd     = head_valid[0];
  assign event_kind_rd      = head[0].kind;
  assign event_id_rd        = head[0].id;
  assign event_address_rd   = head[0].address;
  assign event_length_rd    = head[0].length;
  assign event_response_rd  = head[0].length[1:0];
  assign event_last_rd      = head[0].flag;
  assign event_quiet_rd     = head[0].flag;
  assign event_lost_rd      = head[0].lost;
  assign event_far_rd       = head[0].far_apart;
  assign event_short_rd     = head[0].short_delta;
  assign event_timestamp_rd = head[0].timestamp;
  assign channel_active_rd  = channel_active[0];
  assign drop_count_rd      = drop_count[0];

  assign event_valid_wr     = head_valid[1];
  assign event_kind_wr      = head[1].kind;
  assign event_id_wr        = head[1].id;
  assign event_address_wr   = head[1].address;
  assign event_length_wr    = head[1].length;
  assign event_response_wr  = head[1].length[1:0];
  assign event_last_wr      = head[1].flag;
  assign event_quiet_wr     = head[1].flag;
  assign event_lost_wr      = head[1].lost;
  assign event_far_wr       = head[1].far_apart;
  assign event_short_wr     = head[1].short_delta;
  assign event_timestamp_wr = head[1].timestamp;
  assign channel_active_wr  = channel_active[1];
  assign drop_count_wr      = drop_count[1];

endmodule
