module btu_capture #(
  parameter int PORT = 0
) (
  input  logic             clk,
  input  logic             rst_n,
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
  output logic [47:0]      event_timestamp_wr,
  output logic             channel_active_wr,
  output logic [15:0]      drop_count_wr
);

  // a response keeps its code in length bits 1:0, and flag is quiet for an address, last for a response
  typedef struct packed {
    logic        kind;
    logic [5:0]  id;
    logic [31:0] address;
    logic [7:0]  length;
    logic        flag;
    logic        lost;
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

  logic             filters_on;
  logic [1:0]       head_valid;
  queue_entry_t [1:0] head;
  logic [1:0]       channel_active;
  logic [1:0][15:0] drop_count;

  assign filters_on = filter_enable[2*PORT] | filter_enable[2*PORT+1];

  // input registers for the handshakes and the outstanding counts stay on the free-running clock
  logic rlast_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rlast_q <= 1'b0;
    end else begin
      rlast_q <= rlast;
    end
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
    logic        active_now;
    logic        active_q;
    logic [15:0] dropped;
    queue_entry_t [QUEUE_DEPTH-1:0] queue;
    logic [8:0]  outstanding;
    logic [2:0]  count;
    logic [1:0]  head_slot;
    logic [1:0]  tail_slot;
    logic        lost_pending;

    logic        address_handshake;
    logic        response_handshake;
    logic        response_closes;
    logic        quiet;
    logic        filter_pass;
    logic        address_traced;
    logic        response_traced;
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

    // settings as the channel sees them
    assign active_now = trace_enable & channel_enable[2*PORT+channel] & settings_loaded;

    // capture group, open while tracing or while the queue drains
    btu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (active_now | (count != 3'd0)),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        address_valid_q  <= 1'b0;
        address_ready_q  <= 1'b0;
        response_valid_q <= 1'b0;
        response_ready_q <= 1'b0;
        active_q <= 1'b0;
      end else begin
        address_valid_q  <= address_valid_in[channel];
        address_ready_q  <= address_ready_in[channel];
        response_valid_q <= response_valid_in[channel];
        response_ready_q <= response_ready_in[channel];
        active_q <= active_now;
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
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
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

    // trace decision
    // The data registers loaded at the last edge only if the channel was active before it, so the
    // registered and the present enable must both be high. A handshake at a settings change is then
    // judged wholly by the old or wholly by the new settings.
    assign filter_pass = ~filters_on
                       | (filter_enable[2*PORT]
                          & address_q >= filter_base[2*PORT]
                          & address_q <= filter_limit[2*PORT])
                       | (filter_enable[2*PORT+1]
                          & address_q >= filter_base[2*PORT+1]
                          & address_q <= filter_limit[2*PORT+1]);

    assign address_traced = address_handshake & active_now & active_q & filter_pass;

    assign response_traced = response_handshake
                           & (response_last | response_code_q != 2'b00)
                           & active_now
                           & active_q
                           & response_enable[PORT]
                           & ~filters_on;

    // queue slots, an entry popped in this cycle is free for a write
    assign pop            = event_ready[channel] & (count != 3'd0);
    assign level          = count - {2'b00, pop};
    assign write_address  = address_traced & (level != 3'd4);
    assign response_level = level + {2'b00, write_address};
    assign write_response = response_traced & (response_level != 3'd4);
    assign drop_address   = address_traced & ~write_address;
    assign drop_response  = response_traced & ~write_response;
    assign tail_slot      = head_slot + count[1:0];

    assign address_entry = '{
      kind:      1'b0,
      id:        address_id_q,
      address:   address_q,
      length:    length_q,
      flag:      quiet,
      lost:      lost_pending,
      timestamp: timestamp
    };

    assign response_entry = '{
      kind:      1'b1,
      id:        response_id_q,
      address:   address_q,
      length:    {length_q[7:2], response_code_q},
      flag:      response_last,
      lost:      lost_pending & ~write_address,
      timestamp: timestamp
    };

    // event queue, one clock gate per entry in place of load multiplexers
    for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
      logic         entry_clk;
      queue_entry_t entry;
      logic         load_address;
      logic load_response;

      assign load_address  = write_address & (tail_slot == 2'(slot));
      assign load_response = write_response & (tail_slot + {1'b0, write_address} == 2'(slot));

      btu_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (load_address | load_response),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= load_address ? address_entry : response_entry;
      end

      assign queue[slot] = entry;
    end

    // drops and the lost flag
    assign drop_plus_one = (dropped == 16'hFFFF) ? 16'hFFFF : dropped + 16'd1;
    assign drop_plus_two = (dropped >= 16'hFFFE) ? 16'hFFFF : dropped + 16'd2;

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 3'd0;
        head_slot <= 2'd0;
        lost_pending <= 1'b0;
        dropped <= 16'd0;
      end else begin
        count <= response_level + {2'b00, write_response};
        head_slot <= head_slot + {1'b0, pop};
        lost_pending <= drop_address | drop_response | (lost_pending & ~write_address & ~write_response);
        if (drop_address && drop_response) begin
          dropped <= drop_plus_two;
        end else if (drop_address || drop_response) begin
          dropped <= drop_plus_one;
        end
      end
    end

    assign head_valid[channel]     = count != 3'd0;
    assign head[channel]           = queue[head_slot];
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
  assign event_timestamp_wr = head[1].timestamp;
  assign channel_active_wr  = channel_active[1];
  assign drop_count_wr      = drop_count[1];

endmodule
