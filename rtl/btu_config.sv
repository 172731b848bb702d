module btu_config (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             config_request,
  output logic             config_ack,
  output logic             config_wanted,
  input  logic             hold_trace_enable,
  input  logic [5:0]       hold_channel_enable,
  input  logic [2:0]       hold_response_enable,
  input  logic [5:0][31:0] hold_filter_base,
  input  logic [5:0][31:0] hold_filter_limit,
  input  logic [5:0]       hold_filter_enable,
  input  logic [8:0]       hold_payload_limit,
  input  logic [15:0]      hold_time_interval,
  input  logic [47:0]      hold_mac_destination,
  input  logic [47:0]      hold_mac_source,
  input  logic [15:0]      hold_ethertype,
  input  logic             header_busy,

  output logic             trace_enable,
  output logic [5:0]       channel_enable,
  output logic [2:0]       response_enable,
  output logic [5:0][31:0] filter_base,
  output logic [5:0][31:0] filter_limit,
  output logic [5:0]       filter_enable,
  output logic [8:0]       payload_limit,
  output logic [15:0]      time_interval,
  output logic [47:0]      mac_destination,
  output logic [47:0]      mac_source,
  output logic [15:0]      ethertype,
  output logic             settings_loaded,
  output logic             settings_load,

  input  logic             flush_request,
  output logic             flush_ack,
  output logic             flush_start,
  input  logic             flush_done,

  input  logic             status_request,
  output logic             status_ack,
  input  logic [5:0][15:0] drop_count,
  input  logic [31:0]      frame_count,
  output logic [5:0][15:0] status_drop_count,
  output logic [31:0]      status_frame_count
);

  localparam logic [8:0] PAYLOAD_MINIMUM = 9'd3;
  localparam logic [8:0] PAYLOAD_MAXIMUM = 9'd371;

  // request levels from the register side
  logic config_request_seen;
  logic flush_request_seen;
  logic status_request_seen;

  btu_sync #(.WIDTH(3)) u_sync_reg (
    .clk (clk),
    .d   ({config_request, flush_request, status_request}),
    .q   ({config_request_seen, flush_request_seen, status_request_seen})
  );

  // settings load
  // a load is held off while the packer writes header words 0 to 3, so that
  // no frame carries halves of two different MAC addresses
  logic load;

  assign load          = config_request_seen & ~config_ack & ~header_busy;
  assign settings_load = load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ack      <= 1'b0;
      config_wanted   <= 1'b1;
      settings_loaded <= 1'b0;
    end else begin
      if (load) begin
        config_ack <= 1'b1;
      end else if (!config_request_seen) begin
        config_ack <= 1'b0;
      end

      if (load) begin
        config_wanted   <= 1'b0;
        settings_loaded <= 1'b1;
      end
    end
  end

  logic settings_clk;

  btu_clock_gate u_gate_settings (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  logic [8:0] limit_clamped;

  always_comb begin
    limit_clamped = hold_payload_limit;
    if (hold_payload_limit < PAYLOAD_MINIMUM) begin
      limit_clamped = PAYLOAD_MINIMUM;
    end else if (hold_payload_limit > PAYLOAD_MAXIMUM) begin
      limit_clamped = PAYLOAD_MAXIMUM;
    end
  end

  // enables reset so that the packer gate and capture start quiet, and the
  // gate is open during reset so that they are reset from any start state
  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_enable    <= 1'b0;
      channel_enable  <= '0;
      response_enable <= '0;
      filter_enable   <= '0;
    end else begin
      trace_enable    <= hold_trace_enable;
      channel_enable  <= hold_channel_enable;
      response_enable <= hold_response_enable;
      filter_enable   <= hold_filter_enable;
    end
  end

  always_ff @(posedge settings_clk) begin
    filter_base     <= hold_filter_base;
    filter_limit    <= hold_filter_limit;
    payload_limit   <= limit_clamped;
    time_interval   <= hold_time_interval;
    mac_destination <= hold_mac_destination;
    mac_source      <= hold_mac_source;
    ethertype       <= hold_ethertype;
  end

  // flush handshake
  // a request that falls while its flush runs was cut by a register reset,
  // and its completion is not acknowledged, because a request raised again
  // in the meantime belongs to a newer flush that the packer has not marked
  // The start reaches the packer one cycle later through a register that
  // is placed among its loads. Combinational, it fanned out from here to the
  // 60 flush marks on long repeater chains, the worst path of runs route-12
  // and route-14e. The packer cannot report a flush done before it sees the
  // start, because its flush is not active until then.
  logic flush_busy;
  logic flush_cut;
  logic flush_begin;

  assign flush_begin = flush_request_seen & ~flush_busy & ~flush_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_start <= 1'b0;
      flush_busy  <= 1'b0;
      flush_cut   <= 1'b0;
      flush_ack   <= 1'b0;
    end else begin
      flush_start <= flush_begin;

      if (flush_begin) begin
        flush_busy <= 1'b1;
      end else if (flush_done) begin
        flush_busy <= 1'b0;
      end

      if (flush_begin | flush_done) begin
        flush_cut <= 1'b0;
      end else if (flush_busy & ~flush_request_seen) begin
        flush_cut <= 1'b1;
      end

      if (flush_busy & flush_done) begin
        flush_ack <= flush_request_seen & ~flush_cut;
      end else if (!flush_request_seen) begin
        flush_ack <= 1'b0;
      end
    end
  end

  // status snapshot, loaded only while the handshake is idle: never during a core reset, which
  // cuts the acknowledge while the register side may still copy the snapshot
  logic status_load;
  logic status_clk;

  assign status_load = status_request_seen & ~status_ack & rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_request_seen;
    end
  end

  btu_clock_gate u_gate_status (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_drop_count  <= drop_count;
    status_frame_count <= frame_count;
  end

endmodule
