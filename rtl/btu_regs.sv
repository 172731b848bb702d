module btu_regs #(
  parameter int HIST_DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [7:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  output logic             config_request,
  input  logic             config_ack,
  input  logic             config_wanted,
  output logic             hold_trace_enable,
  output logic [5:0]       hold_channel_enable,
  output logic [2:0]       hold_response_enable,
  output logic [5:0][31:0] hold_filter_base,
  output logic [5:0][31:0] hold_filter_limit,
  output logic [5:0]       hold_filter_enable,
  output logic [8:0]       hold_payload_limit,
  output logic [15:0]      hold_time_interval,
  output logic [47:0]      hold_mac_destination,
  output logic [47:0]      hold_mac_source,
  output logic [15:0]      hold_ethertype,

  output logic             flush_request,
  input  logic             flush_ack,

  output logic             status_request,
  input  logic             status_ack,
  input  logic [5:0][15:0] status_drop_count,
  input  logic [31:0]      status_frame_count
);

  localparam logic [7:0] ADDRESS_CONTROL       = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS        = 8'h01;
  localparam logic [7:0] ADDRESS_PAYLOAD_LIMIT = 8'h02;
  localparam logic [7:0] ADDRESS_TIME_INTERVAL = 8'h03;
  localparam logic [7:0] ADDRESS_MAC_DST_HIGH  = 8'h04;
  localparam logic [7:0] ADDRESS_MAC_DST_LOW   = 8'h05;
  localparam logic [7:0] ADDRESS_MAC_SRC_HIGH  = 8'h06;
  localparam logic [7:0] ADDRESS_MAC_SRC_LOW   = 8'h07;
  localparam logic [7:0] ADDRESS_ETHERTYPE     = 8'h08;
  localparam logic [7:0] ADDRESS_FRAME_COUNT   = 8'h38;

  localparam logic [7:0] VERSION = 8'd1;

  // handshake levels from the core
  logic config_ack_seen;
  logic config_wanted_seen;
  logic flush_ack_seen;
  logic status_ack_seen;

  btu_sync #(.WIDTH(4)) u_sync_core (
    .clk (clk),
    .d   ({config_ack, config_wanted, flush_ack, status_ack}),
    .q   ({config_ack_seen, config_wanted_seen, flush_ack_seen, status_ack_seen})
  );

  // port input registers
  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] write_data_q;
  logic        served;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_q      <= reg_we;
    address_q    <= reg_addr;
    write_data_q <= reg_wdata;
  end

  // one access per request
  logic access;
  logic write_access;

  assign access       = request_q & ~served;
  assign write_access = access & write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served  <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      served  <= request_q;
      reg_ack <= served & request_q;
    end
  end

  // address decode
  logic       filter_range;
  logic [2:0] filter_number;
  logic [1:0] filter_field;
  logic       drop_range;
  logic [2:0] drop_channel;

  assign filter_field  = address_q[1:0];
  assign filter_number = 3'(address_q[4:2] - 3'd4);
  assign filter_range  = (address_q >= 8'h10) && (address_q <= 8'h27);
  assign drop_range    = (address_q[7:3] == 5'b00110) && (address_q[2:0] <= 3'd5);
  assign drop_channel  = address_q[2:0];

  // write decode, one gate per register
  localparam int REGISTERS = 21;

  logic [REGISTERS-1:0] write_select;
  logic                 write_control;
  logic                 write_settings;

  always_comb begin
    write_select = '0;
    case (address_q)
      ADDRESS_CONTROL:       write_select[0] = 1'b1;
      ADDRESS_PAYLOAD_LIMIT: write_select[1] = 1'b1;
      ADDRESS_TIME_INTERVAL: write_select[2] = 1'b1;
      ADDRESS_MAC_DST_HIGH:  write_select[3] = 1'b1;
      ADDRESS_MAC_DST_LOW:   write_select[4] = 1'b1;
      ADDRESS_MAC_SRC_HIGH:  write_select[5] = 1'b1;
      ADDRESS_MAC_SRC_LOW:   write_select[6] = 1'b1;
      ADDRESS_ETHERTYPE:     write_select[7] = 1'b1;
      default: begin
        if (filter_range) begin
          case (filter_field)
            2'd0:    write_select[8 + 32'(filter_number)]  = 1'b1;
            2'd1:    write_select[14 + 32'(filter_number)] = 1'b1;
            2'd2:    write_select[20] = 1'b1;
            default: write_select = '0;
          endcase
        end
      end
    endcase
    if (!write_access) begin
      write_select = '0;
    end
  end

  assign write_control  = write_select[0];
  assign write_settings = |write_select;

  // gates stay open during reset, so that a gated group is reset even when
  // its reset level never shows an edge, as after a start at zero in simulation
  logic [REGISTERS-1:0] register_clk;

  for (genvar index = 0; index < REGISTERS; index++) begin : g_register_gate
    btu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[index] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (register_clk[index])
    );
  end

  // settings registers
  logic              trace_enable;
  logic [5:0]        channel_enable;
  logic [2:0]        response_enable;
  logic [8:0]        payload_limit;
  logic [15:0]       time_interval;
  logic [15:0]       mac_destination_high;
  logic [31:0]       mac_destination_low;
  logic [15:0]       mac_source_high;
  logic [31:0]       mac_source_low;
  logic [15:0]       ethertype;
  logic [31:0]       filter_base [6];
  logic [31:0]       filter_limit [6];
  logic [5:0]        filter_enable;

  always_ff @(posedge register_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      trace_enable    <= 1'b0;
      channel_enable  <= 6'h3F;
      response_enable <= 3'h7;
    end else begin
      trace_enable    <= write_data_q[0];
      channel_enable  <= write_data_q[13:8];
      response_enable <= write_data_q[18:16];
    end
  end

  always_ff @(posedge register_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      payload_limit <= 9'h173;
    end else begin
      payload_limit <= write_data_q[8:0];
    end
  end

  always_ff @(posedge register_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      time_interval <= 16'h0100;
    end else begin
      time_interval <= write_data_q[15:0];
    end
  end

  always_ff @(posedge register_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      mac_destination_high <= 16'hFFFF;
    end else begin
      mac_destination_high <= write_data_q[15:0];
    end
  end

  always_ff @(posedge register_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      mac_destination_low <= 32'hFFFF_FFFF;
    end else begin
      mac_destination_low <= write_data_q;
    end
  end

  always_ff @(posedge register_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      mac_source_high <= 16'h0200;
    end else begin
      mac_source_high <= write_data_q[15:0];
    end
  end

  always_ff @(posedge register_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      mac_source_low <= 32'h0000_0001;
    end else begin
      mac_source_low <= write_data_q;
    end
  end

  always_ff @(posedge register_clk[7] or negedge rst_n) begin
    if (!rst_n) begin
      ethertype <= 16'h88B5;
    end else begin
      ethertype <= write_data_q[15:0];
    end
  end

  for (genvar filter = 0; filter < 6; filter++) begin : g_filter
    logic [31:0] base;
    logic [31:0] limit;

    always_ff @(posedge register_clk[8 + filter] or negedge rst_n) begin
      if (!rst_n) begin
        base <= '0;
      end else begin
        base <= write_data_q;
      end
    end

    always_ff @(posedge register_clk[14 + filter] or negedge rst_n) begin
      if (!rst_n) begin
        limit <= '0;
      end else begin
        limit <= write_data_q;
      end
    end

    assign filter_base[filter]  = base;
    assign filter_limit[filter] = limit;
  end

  // the six enable bits share one gate
  always_ff @(posedge register_clk[20] or negedge rst_n) begin
    if (!rst_n) begin
      filter_enable <= '0;
    end else begin
      filter_enable[filter_number] <= write_data_q[0];
    end
  end

  // settings transfer to the core
  logic config_changed;
  logic config_start;

  assign config_start = ~config_request & ~config_ack_seen & (config_changed | config_wanted_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_changed <= 1'b1;
      config_request <= 1'b0;
    end else begin
      if (write_settings) begin
        config_changed <= 1'b1;
      end else if (config_start) begin
        config_changed <= 1'b0;
      end

      if (config_start) begin
        config_request <= 1'b1;
      end else if (config_ack_seen) begin
        config_request <= 1'b0;
      end
    end
  end

  // holding flops, loaded only while the handshake is idle: never during a register reset, which
  // cuts the request while the core may still load them, and after it only once the core's
  // acknowledge of the cut request is seen low (config_start)
  logic hold_clk;

  btu_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (config_start & rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_trace_enable    <= trace_enable;
    hold_channel_enable  <= channel_enable;
    hold_response_enable <= response_enable;
    for (int filter = 0; filter < 6; filter++) begin
      hold_filter_base[filter]  <= filter_base[filter];
      hold_filter_limit[filter] <= filter_limit[filter];
    end
    hold_filter_enable   <= filter_enable;
    hold_payload_limit   <= payload_limit;
    hold_time_interval   <= time_interval;
    hold_mac_destination <= {mac_destination_high, mac_destination_low};
    hold_mac_source      <= {mac_source_high, mac_source_low};
    hold_ethertype       <= ethertype;
  end

  // flush request
  logic flush_write;
  logic flush_pending;
  logic flush_held;
  logic flush_complete;

  assign flush_write    = write_control & write_data_q[1];
  assign flush_complete = flush_request & flush_ack_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      flush_held    <= 1'b0;
      flush_request <= 1'b0;
    end else begin
      if (flush_complete) begin
        flush_pending <= flush_held | flush_write;
        flush_held    <= flush_held & flush_write;
      end else begin
        flush_pending <= flush_pending | flush_write;
        flush_held    <= flush_held | (flush_pending & flush_write);
      end

      if (flush_complete) begin
        flush_request <= 1'b0;
      end else if (flush_pending & ~flush_ack_seen) begin
        flush_request <= 1'b1;
      end
    end
  end

  // status snapshot from the core
  logic             status_copy;
  logic [5:0][15:0] drop_count;
  logic [31:0]      frame_count;
  logic             status_clk;

  assign status_copy = status_request & status_ack_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else begin
      status_request <= ~status_ack_seen;
    end
  end

  btu_clock_gate u_gate_status (
    .clk         (clk),
    .enable      (status_copy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count  <= '0;
      frame_count <= '0;
    end else begin
      drop_count  <= status_drop_count;
      frame_count <= status_frame_count;
    end
  end

  // read data
  logic [31:0] read_value;
  logic        flush_bit;
  logic        settings_pending;

  assign flush_bit        = flush_pending | flush_held;
  assign settings_pending = config_changed | config_request;

  always_comb begin
    read_value = '0;
    case (address_q)
      ADDRESS_CONTROL:       read_value = {13'd0, response_enable, 2'd0, channel_enable, 6'd0, flush_bit, trace_enable};
      ADDRESS_STATUS:        read_value = {VERSION, 12'd0, 4'(HIST_DEPTH), 6'd0, settings_pending, flush_bit};
      ADDRESS_PAYLOAD_LIMIT: read_value = {23'd0, payload_limit};
      ADDRESS_TIME_INTERVAL: read_value = {16'd0, time_interval};
      ADDRESS_MAC_DST_HIGH:  read_value = {16'd0, mac_destination_high};
      ADDRESS_MAC_DST_LOW:   read_value = mac_destination_low;
      ADDRESS_MAC_SRC_HIGH:  read_value = {16'd0, mac_source_high};
      ADDRESS_MAC_SRC_LOW:   read_value = mac_source_low;
      ADDRESS_ETHERTYPE:     read_value = {16'd0, ethertype};
      ADDRESS_FRAME_COUNT:   read_value = frame_count;
      default: begin
        if (filter_range) begin
          case (filter_field)
            2'd0:    read_value = filter_base[filter_number];
            2'd1:    read_value = filter_limit[filter_number];
            2'd2:    read_value = {31'd0, filter_enable[filter_number]};
            default: read_value = '0;
          endcase
        end else if (drop_range) begin
          read_value = {16'd0, drop_count[drop_channel]};
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (access & ~write_q) begin
      reg_rdata <= read_value;
    end
  end

endmodule
