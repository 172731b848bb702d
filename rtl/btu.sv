module btu #(
  parameter int HIST_DEPTH = 2
) (
  input  logic        snp_cpu_arvalid,
  input  logic        snp_cpu_arready,
  input  logic [31:0] snp_cpu_araddr,
  input  logic [7:0]  snp_cpu_arlen,
  input  logic [5:0]  snp_cpu_arid,
  input  logic        snp_cpu_rvalid,
  input  logic        snp_cpu_rready,
  input  logic [5:0]  snp_cpu_rid,
  input  logic [1:0]  snp_cpu_rresp,
  input  logic        snp_cpu_rlast,
  input  logic        snp_cpu_awvalid,
  input  logic        snp_cpu_awready,
  input  logic [31:0] snp_cpu_awaddr,
  input  logic [7:0]  snp_cpu_awlen,
  input  logic [5:0]  snp_cpu_awid,
  input  logic        snp_cpu_bvalid,
  input  logic        snp_cpu_bready,
  input  logic [5:0]  snp_cpu_bid,
  input  logic [1:0]  snp_cpu_bresp,

  input  logic        snp_dsp_arvalid,
  input  logic        snp_dsp_arready,
  input  logic [31:0] snp_dsp_araddr,
  input  logic [7:0]  snp_dsp_arlen,
  input  logic [5:0]  snp_dsp_arid,
  input  logic        snp_dsp_rvalid,
  input  logic        snp_dsp_rready,
  input  logic [5:0]  snp_dsp_rid,
  input  logic [1:0]  snp_dsp_rresp,
  input  logic        snp_dsp_rlast,
  input  logic        snp_dsp_awvalid,
  input  logic        snp_dsp_awready,
  input  logic [31:0] snp_dsp_awaddr,
  input  logic [7:0]  snp_dsp_awlen,
  input  logic [5:0]  snp_dsp_awid,
  input  logic        snp_dsp_bvalid,
  input  logic        snp_dsp_bready,
  input  logic [5:0]  snp_dsp_bid,
  input  logic [1:0]  snp_dsp_bresp,

  input  logic        snp_mot_arvalid,
  input  logic        snp_mot_arready,
  input  logic [31:0] snp_mot_araddr,
  input  logic [7:0]  snp_mot_arlen,
  input  logic [5:0]  snp_mot_arid,
  input  logic        snp_mot_rvalid,
  input  logic        snp_mot_rready,
  input  logic [5:0]  snp_mot_rid,
  input  logic [1:0]  snp_mot_rresp,
  input  logic        snp_mot_rlast,
  input  logic        snp_mot_awvalid,
  input  logic        snp_mot_awready,
  input  logic [31:0] snp_mot_awaddr,
  input  logic [7:0]  snp_mot_awlen,
  input  logic [5:0]  snp_mot_awid,
  input  logic        snp_mot_bvalid,
  input  logic        snp_mot_bready,
  input  logic [5:0]  snp_mot_bid,
  input  logic [1:0]  snp_mot_bresp,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_mac,
  input  logic        rst_mac_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  output logic [31:0] fs_tdata,
  output logic        fs_tvalid,
  output logic        fs_tlast,
  input  logic        fs_tready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched by the flow
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic core_rst_sync_n;
  logic mac_rst_n;
  logic mac_rst_sync_n;
  logic reg_rst_n;

  btu_reset_sync u_reset_sync_core (
    .clk        (clk_core),
    .rst_n_in   (rst_core_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n),
    .rst_sync_n (core_rst_sync_n)
  );

  btu_reset_sync u_reset_sync_mac (
    .clk        (clk_mac),
    .rst_n_in   (rst_mac_n),
    .test_mode  (test_mode),
    .rst_n      (mac_rst_n),
    .rst_sync_n (mac_rst_sync_n)
  );

  btu_reset_sync u_reset_sync_reg (
    .clk        (clk_reg),
    .rst_n_in   (rst_reg_n),
    .test_mode  (test_mode),
    .rst_n      (reg_rst_n),
    .rst_sync_n ()
  );

  // block reset: rst_core_n and rst_reg_n low together, at which the snooped ports are idle
  // It alone clears the outstanding counts of capture, which keep counting through a core reset
  // alone. In test_mode it follows rst_core_n, as every reset follows its port.
  logic block_rst_in_n;
  logic count_rst_n;

  assign block_rst_in_n = rst_core_n | (rst_reg_n & ~test_mode);

  btu_reset_sync u_reset_sync_block (
    .clk        (clk_core),
    .rst_n_in   (block_rst_in_n),
    .test_mode  (test_mode),
    .rst_n      (count_rst_n),
    .rst_sync_n ()
  );

  // core settings
  logic              trace_enable;
  logic [5:0]        channel_enable;
  logic [2:0]        response_enable;
  logic [5:0][31:0]  filter_base;
  logic [5:0][31:0]  filter_limit;
  logic [5:0]        filter_enable;
  logic [8:0]        payload_limit;
  logic [15:0]       time_interval;
  logic [47:0]       mac_destination;
  logic [47:0]       mac_source;
  logic [15:0]       ethertype;
  logic              settings_loaded;
  logic              settings_load;

  logic [47:0] timestamp;

  btu_timestamp u_timestamp (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .timestamp (timestamp)
  );

  // channels, numbered as cpu_rd, cpu_wr, dsp_rd, dsp_wr, mot_rd, mot_wr
  logic [5:0]        event_valid;
  logic [5:0]        event_ready;
  logic [5:0]        event_kind;
  logic [5:0][5:0]   event_id;
  logic [5:0][31:0]  event_address;
  logic [5:0][7:0]   event_length;
  logic [5:0][1:0]   event_response;
  logic [5:0]        event_last;
  logic [5:0]        event_quiet;
  logic [5:0]        event_lost;
  logic [5:0]        event_far;
  logic [5:0][1:0]   event_short;
  logic [5:0][47:0]  event_timestamp;
  logic [5:0]        channel_active;
  logic [5:0][15:0]  drop_count;

  logic [5:0]        word_valid;
  logic [5:0][31:0]  word_data;
  logic [5:0]        word_last;
  logic [5:0]        word_ready;

  // A read issued in one cycle is in the prefetch buffer four cycles later, and a record must be
  // whole there before its grant, so one channel needs four words in flight plus a three-word
  // record to deliver one word per cycle.
  localparam int PREFETCH_WORDS = 7;

  logic [5:0]        read_credit;
  logic [5:0]        read_valid;
  logic [5:0][31:0]  read_data;
  logic [5:0][9:0]   published_pointer;

  logic [5:0]        head_valid;
  logic [5:0][1:0]   head_words;
  logic [5:0][31:0]  head_data;
  logic [5:0]        next_valid;
  logic [5:0][1:0]   next_words;
  logic [5:0]        pop;
  logic [5:0][9:0]   pending_words;

  btu_capture #(
    .PORT (0)
  ) u_capture_cpu (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .count_rst_n        (count_rst_n),
    .scan_en            (scan_en),
    .arvalid            (snp_cpu_arvalid),
    .arready            (snp_cpu_arready),
    .araddr             (snp_cpu_araddr),
    .arlen              (snp_cpu_arlen),
    .arid               (snp_cpu_arid),
    .rvalid             (snp_cpu_rvalid),
    .rready             (snp_cpu_rready),
    .rid                (snp_cpu_rid),
    .rresp              (snp_cpu_rresp),
    .rlast              (snp_cpu_rlast),
    .awvalid            (snp_cpu_awvalid),
    .awready            (snp_cpu_awready),
    .awaddr             (snp_cpu_awaddr),
    .awlen              (snp_cpu_awlen),
    .awid               (snp_cpu_awid),
    .bvalid             (snp_cpu_bvalid),
    .bready             (snp_cpu_bready),
    .bid                (snp_cpu_bid),
    .bresp              (snp_cpu_bresp),
    .trace_enable       (trace_enable),
    .channel_enable     (channel_enable),
    .response_enable    (response_enable),
    .settings_loaded    (settings_loaded),
    .settings_load      (settings_load),
    .filter_base        (filter_base),
    .filter_limit       (filter_limit),
    .filter_enable      (filter_enable),
    .timestamp          (timestamp),
    .event_valid_rd     (event_valid[0]),
    .event_ready_rd     (event_ready[0]),
    .event_kind_rd      (event_kind[0]),
    .event_id_rd        (event_id[0]),
    .event_address_rd   (event_address[0]),
    .event_length_rd    (event_length[0]),
    .event_response_rd  (event_response[0]),
    .event_last_rd      (event_last[0]),
    .event_quiet_rd     (event_quiet[0]),
    .event_lost_rd      (event_lost[0]),
    .event_far_rd       (event_far[0]),
    .event_short_rd     (event_short[0]),
    .event_timestamp_rd (event_timestamp[0]),
    .channel_active_rd  (channel_active[0]),
    .drop_count_rd      (drop_count[0]),
    .event_valid_wr     (event_valid[1]),
    .event_ready_wr     (event_ready[1]),
    .event_kind_wr      (event_kind[1]),
    .event_id_wr        (event_id[1]),
    .event_address_wr   (event_address[1]),
    .event_length_wr    (event_length[1]),
    .event_response_wr  (event_response[1]),
    .event_last_wr      (event_last[1]),
    .event_quiet_wr     (event_quiet[1]),
    .event_lost_wr      (event_lost[1]),
    .event_far_wr       (event_far[1]),
    .event_short_wr     (event_short[1]),
    .event_timestamp_wr (event_timestamp[1]),
    .channel_active_wr  (channel_active[1]),
    .drop_count_wr      (drop_count[1])
  );

  btu_capture #(
    .PORT (1)
  ) u_capture_dsp (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .count_rst_n        (count_rst_n),
    .scan_en            (scan_en),
    .arvalid            (snp_dsp_arvalid),
    .arready            (snp_dsp_arready),
    .araddr             (snp_dsp_araddr),
    .arlen              (snp_dsp_arlen),
    .arid               (snp_dsp_arid),
    .rvalid             (snp_dsp_rvalid),
    .rready             (snp_dsp_rready),
    .rid                (snp_dsp_rid),
    .rresp              (snp_dsp_rresp),
    .rlast              (snp_dsp_rlast),
    .awvalid            (snp_dsp_awvalid),
    .awready            (snp_dsp_awready),
    .awaddr             (snp_dsp_awaddr),
    .awlen              (snp_dsp_awlen),
    .awid               (snp_dsp_awid),
    .bvalid             (snp_dsp_bvalid),
    .bready             (snp_dsp_bready),
    .bid                (snp_dsp_bid),
    .bresp              (snp_dsp_bresp),
    .trace_enable       (trace_enable),
    .channel_enable     (channel_enable),
    .response_enable    (response_enable),
    .settings_loaded    (settings_loaded),
    .settings_load      (settings_load),
    .filter_base        (filter_base),
    .filter_limit       (filter_limit),
    .filter_enable      (filter_enable),
    .timestamp          (timestamp),
    .event_valid_rd     (event_valid[2]),
    .event_ready_rd     (event_ready[2]),
    .event_kind_rd      (event_kind[2]),
    .event_id_rd        (event_id[2]),
    .event_address_rd   (event_address[2]),
    .event_length_rd    (event_length[2]),
    .event_response_rd  (event_response[2]),
    .event_last_rd      (event_last[2]),
    .event_quiet_rd     (event_quiet[2]),
    .event_lost_rd      (event_lost[2]),
    .event_far_rd       (event_far[2]),
    .event_short_rd     (event_short[2]),
    .event_timestamp_rd (event_timestamp[2]),
    .channel_active_rd  (channel_active[2]),
    .drop_count_rd      (drop_count[2]),
    .event_valid_wr     (event_valid[3]),
    .event_ready_wr     (event_ready[3]),
    .event_kind_wr      (event_kind[3]),
    .event_id_wr        (event_id[3]),
    .event_address_wr   (event_address[3]),
    .event_length_wr    (event_length[3]),
    .event_response_wr  (event_response[3]),
    .event_last_wr      (event_last[3]),
    .event_quiet_wr     (event_quiet[3]),
    .event_lost_wr      (event_lost[3]),
    .event_far_wr       (event_far[3]),
    .event_short_wr     (event_short[3]),
    .event_timestamp_wr (event_timestamp[3]),
    .channel_active_wr  (channel_active[3]),
    .drop_count_wr      (drop_count[3])
  );

  btu_capture #(
    .PORT (2)
  ) u_capture_mot (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .count_rst_n        (count_rst_n),
    .scan_en            (scan_en),
    .arvalid            (snp_mot_arvalid),
    .arready            (snp_mot_arready),
    .araddr             (snp_mot_araddr),
    .arlen              (snp_mot_arlen),
    .arid               (snp_mot_arid),
    .rvalid             (snp_mot_rvalid),
    .rready             (snp_mot_rready),
    .rid                (snp_mot_rid),
    .rresp              (snp_mot_rresp),
    .rlast              (snp_mot_rlast),
    .awvalid            (snp_mot_awvalid),
    .awready            (snp_mot_awready),
    .awaddr             (snp_mot_awaddr),
    .awlen              (snp_mot_awlen),
    .awid               (snp_mot_awid),
    .bvalid             (snp_mot_bvalid),
    .bready             (snp_mot_bready),
    .bid                (snp_mot_bid),
    .bresp              (snp_mot_bresp),
    .trace_enable       (trace_enable),
    .channel_enable     (channel_enable),
    .response_enable    (response_enable),
    .settings_loaded    (settings_loaded),
    .settings_load      (settings_load),
    .filter_base        (filter_base),
    .filter_limit       (filter_limit),
    .filter_enable      (filter_enable),
    .timestamp          (timestamp),
    .event_valid_rd     (event_valid[4]),
    .event_ready_rd     (event_ready[4]),
    .event_kind_rd      (event_kind[4]),
    .event_id_rd        (event_id[4]),
    .event_address_rd   (event_address[4]),
    .event_length_rd    (event_length[4]),
    .event_response_rd  (event_response[4]),
    .event_last_rd      (event_last[4]),
    .event_quiet_rd     (event_quiet[4]),
    .event_lost_rd      (event_lost[4]),
    .event_far_rd       (event_far[4]),
    .event_short_rd     (event_short[4]),
    .event_timestamp_rd (event_timestamp[4]),
    .channel_active_rd  (channel_active[4]),
    .drop_count_rd      (drop_count[4]),
    .event_valid_wr     (event_valid[5]),
    .event_ready_wr     (event_ready[5]),
    .event_kind_wr      (event_kind[5]),
    .event_id_wr        (event_id[5]),
    .event_address_wr   (event_address[5]),
    .event_length_wr    (event_length[5]),
    .event_response_wr  (event_response[5]),
    .event_last_wr      (event_last[5]),
    .event_quiet_wr     (event_quiet[5]),
    .event_lost_wr      (event_lost[5]),
    .event_far_wr       (event_far[5]),
    .event_short_wr     (event_short[5]),
    .event_timestamp_wr (event_timestamp[5]),
    .channel_active_wr  (channel_active[5]),
    .drop_count_wr      (drop_count[5])
  );

  btu_compressor #(
    .CHANNEL    (0),
    .HIST_DEPTH (HIST_DEPTH)
  ) u_compressor_cpu_rd (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .channel_active  (channel_active[0]),
    .time_interval   (time_interval),
    .timestamp       (timestamp[31:0]),
    .event_valid     (event_valid[0]),
    .event_ready     (event_ready[0]),
    .event_kind      (event_kind[0]),
    .event_id        (event_id[0]),
    .event_address   (event_address[0]),
    .event_length    (event_length[0]),
    .event_response  (event_response[0]),
    .event_last      (event_last[0]),
    .event_quiet     (event_quiet[0]),
    .event_lost      (event_lost[0]),
    .event_far       (event_far[0]),
    .event_short     (event_short[0]),
    .event_timestamp (event_timestamp[0]),
    .word_valid      (word_valid[0]),
    .word_data       (word_data[0]),
    .word_last       (word_last[0]),
    .word_ready      (word_ready[0])
  );

  btu_trace_fifo #(
    .PREFETCH_WORDS (PREFETCH_WORDS)
  ) u_fifo_cpu_rd (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .word_valid        (word_valid[0]),
    .word_data         (word_data[0]),
    .word_last         (word_last[0]),
    .word_ready        (word_ready[0]),
    .read_credit       (read_credit[0]),
    .read_valid        (read_valid[0]),
    .read_data         (read_data[0]),
    .published_pointer (published_pointer[0])
  );

  btu_prefetch #(
    .PREFETCH_WORDS (PREFETCH_WORDS)
  ) u_prefetch_cpu_rd (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .read_valid        (read_valid[0]),
    .read_data         (read_data[0]),
    .published_pointer (published_pointer[0]),
    .read_credit       (read_credit[0]),
    .head_valid        (head_valid[0]),
    .head_words        (head_words[0]),
    .head_data         (head_data[0]),
    .next_valid        (next_valid[0]),
    .next_words        (next_words[0]),
    .pop               (pop[0]),
    .pending_words     (pending_words[0])
  );

  btu_compressor #(
    .CHANNEL    (1),
    .HIST_DEPTH (HIST_DEPTH)
  ) u_compressor_cpu_wr (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .channel_active  (channel_active[1]),
    .time_interval   (time_interval),
    .timestamp       (timestamp[31:0]),
    .event_valid     (event_valid[1]),
    .event_ready     (event_ready[1]),
    .event_kind      (event_kind[1]),
    .event_id        (event_id[1]),
    .event_address   (event_address[1]),
    .event_length    (event_length[1]),
    .event_response  (event_response[1]),
    .event_last      (event_last[1]),
    .event_quiet     (event_quiet[1]),
    .event_lost      (event_lost[1]),
    .event_far       (event_far[1]),
    .event_short     (event_short[1]),
    .event_timestamp (event_timestamp[1]),
    .word_valid      (word_valid[1]),
    .word_data       (word_data[1]),
    .word_last       (word_last[1]),
    .word_ready      (word_ready[1])
  );

  btu_trace_fifo #(
    .PREFETCH_WORDS (PREFETCH_WORDS)
  ) u_fifo_cpu_wr (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .word_valid        (word_valid[1]),
    .word_data         (word_data[1]),
    .word_last         (word_last[1]),
    .word_ready        (word_ready[1]),
    .read_credit       (read_credit[1]),
    .read_valid        (read_valid[1]),
    .read_data         (read_data[1]),
    .published_pointer (published_pointer[1])
  );

  btu_prefetch #(
    .PREFETCH_WORDS (PREFETCH_WORDS)
  ) u_prefetch_cpu_wr (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .read_valid        (read_valid[1]),
    .read_data         (read_data[1]),
    .published_pointer (published_pointer[1]),
    .read_credit       (read_credit[1]),
    .head_valid        (head_valid[1]),
    .head_words        (head_words[1]),
    .head_data         (head_data[1]),
    .next_valid        (next_valid[1]),
    .next_words        (next_words[1]),
    .pop               (pop[1]),
    .pending_words     (pending_words[1])
  );

  btu_compressor #(
    .CHANNEL    (2),
    .HIST_DEPTH (HIST_DEPTH)
  ) u_compressor_dsp_rd (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .channel_active  (channel_active[2]),
    .time_interval   (time_interval),
    .timestamp       (timestamp[31:0]),
    .event_valid     (event_valid[2]),
    .event_ready     (event_ready[2]),
    .event_kind      (event_kind[2]),
    .event_id        (event_id[2]),
    .event_address   (event_address[2]),
    .event_length    (event_length[2]),
    .event_response  (event_response[2]),
    .event_last      (event_last[2]),
    .event_quiet     (event_quiet[2]),
    .event_lost      (event_lost[2]),
    .event_far       (event_far[2]),
    .event_short     (event_short[2]),
    .event_timestamp (event_timestamp[2]),
    .word_valid      (word_valid[2]),
    .word_data       (word_data[2]),
    .word_last       (word_last[2]),
    .word_ready      (word_ready[2])
  );

  btu_trace_fifo #(
    .PREFETCH_WORDS (PREFETCH_WORDS)
  ) u_fifo_dsp_rd (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .word_valid        (word_valid[2]),
    .word_data         (word_data[2]),
    .word_last         (word_last[2]),
    .word_ready        (word_ready[2]),
    .read_credit       (read_credit[2]),
    .read_valid        (read_valid[2]),
    .read_data         (read_data[2]),
    .published_pointer (published_pointer[2])
  );

  btu_prefetch #(
    .PREFETCH_WORDS (PREFETCH_WORDS)
  ) u_prefetch_dsp_rd (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .read_valid        (read_valid[2]),
    .read_data         (read_data[2]),
    .published_pointer (published_pointer[2]),
    .read_credit       (read_credit[2]),
    .head_valid        (head_valid[2]),
    .head_words        (head_words[2]),
    .head_data         (head_data[2]),
    .next_valid        (next_valid[2]),
    .next_words        (next_words[2]),
    .pop               (pop[2]),
    .pending_words     (pending_words[2])
  );

  btu_compressor #(
    .CHANNEL    (3),
    .HIST_DEPTH (HIST_DEPTH)
  ) u_compressor_dsp_wr (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .channel_active  (channel_active[3]),
    .time_interval   (time_interval),
    .timestamp       (timestamp[31:0]),
    .event_valid     (event_valid[3]),
    .event_ready     (event_ready[3]),
    .event_kind      (event_kind[3]),
    .event_id        (event_id[3]),
    .event_address   (event_address[3]),
    .event_length    (event_length[3]),
    .event_response  (event_response[3]),
    .event_last      (event_last[3]),
    .event_quiet     (event_quiet[3]),
    .event_lost      (event_lost[3]),
    .event_far       (event_far[3]),
    .event_short     (event_short[3]),
    .event_timestamp (event_timestamp[3]),
    .word_valid      (word_valid[3]),
    .word_data       (word_data[3]),
    .word_last       (word_last[3]),
    .word_ready      (word_ready[3])
  );

  btu_trace_fifo #(
    .PREFETCH_WORDS (PREFETCH_WORDS)
  ) u_fifo_dsp_wr (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .word_valid        (word_valid[3]),
    .word_data         (word_data[3]),
    .word_last         (word_last[3]),
    .word_ready        (word_ready[3]),
    .read_credit       (read_credit[3]),
    .read_valid        (read_valid[3]),
    .read_data         (read_data[3]),
    .published_pointer (published_pointer[3])
  );

  btu_prefetch #(
    .PREFETCH_WORDS (PREFETCH_WORDS)
  ) u_prefetch_dsp_wr (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .read_valid        (read_valid[3]),
    .read_data         (read_data[3]),
    .published_pointer (published_pointer[3]),
    .read_credit       (read_credit[3]),
    .head_valid        (head_valid[3]),
    .head_words        (head_words[3]),
    .head_data         (head_data[3]),
    .next_valid        (next_valid[3]),
    .next_words        (next_words[3]),
    .pop               (pop[3]),
    .pending_words     (pending_words[3])
  );

  btu_compressor #(
    .CHANNEL    (4),
    .HIST_DEPTH (HIST_DEPTH)
  ) u_compressor_mot_rd (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .channel_active  (channel_active[4]),
    .time_interval   (time_interval),
    .timestamp       (timestamp[31:0]),
    .event_valid     (event_valid[4]),
    .event_ready     (event_ready[4]),
    .event_kind      (event_kind[4]),
    .event_id        (event_id[4]),
    .event_address   (event_address[4]),
    .event_length    (event_length[4]),
    .event_response  (event_response[4]),
    .event_last      (event_last[4]),
    .event_quiet     (event_quiet[4]),
    .event_lost      (event_lost[4]),
    .event_far       (event_far[4]),
    .event_short     (event_short[4]),
    .event_timestamp (event_timestamp[4]),
    .word_valid      (word_valid[4]),
    .word_data       (word_data[4]),
    .word_last       (word_last[4]),
    .word_ready      (word_ready[4])
  );

  btu_trace_fifo #(
    .PREFETCH_WORDS (PREFETCH_WORDS)
  ) u_fifo_mot_rd (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .word_valid        (word_valid[4]),
    .word_data         (word_data[4]),
    .word_last         (word_last[4]),
    .word_ready        (word_ready[4]),
    .read_credit       (read_credit[4]),
    .read_valid        (read_valid[4]),
    .read_data         (read_data[4]),
    .published_pointer (published_pointer[4])
  );

  btu_prefetch #(
    .PREFETCH_WORDS (PREFETCH_WORDS)
  ) u_prefetch_mot_rd (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .read_valid        (read_valid[4]),
    .read_data         (read_data[4]),
    .published_pointer (published_pointer[4]),
    .read_credit       (read_credit[4]),
    .head_valid        (head_valid[4]),
    .head_words        (head_words[4]),
    .head_data         (head_data[4]),
    .next_valid        (next_valid[4]),
    .next_words        (next_words[4]),
    .pop               (pop[4]),
    .pending_words     (pending_words[4])
  );

  btu_compressor #(
    .CHANNEL    (5),
    .HIST_DEPTH (HIST_DEPTH)
  ) u_compressor_mot_wr (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .channel_active  (channel_active[5]),
    .time_interval   (time_interval),
    .timestamp       (timestamp[31:0]),
    .event_valid     (event_valid[5]),
    .event_ready     (event_ready[5]),
    .event_kind      (event_kind[5]),
    .event_id        (event_id[5]),
    .event_address   (event_address[5]),
    .event_length    (event_length[5]),
    .event_response  (event_response[5]),
    .event_last      (event_last[5]),
    .event_quiet     (event_quiet[5]),
    .event_lost      (event_lost[5]),
    .event_far       (event_far[5]),
    .event_short     (event_short[5]),
    .event_timestamp (event_timestamp[5]),
    .word_valid      (word_valid[5]),
    .word_data       (word_data[5]),
    .word_last       (word_last[5]),
    .word_ready      (word_ready[5])
  );

  btu_trace_fifo #(
    .PREFETCH_WORDS (PREFETCH_WORDS)
  ) u_fifo_mot_wr (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .word_valid        (word_valid[5]),
    .word_data         (word_data[5]),
    .word_last         (word_last[5]),
    .word_ready        (word_ready[5]),
    .read_credit       (read_credit[5]),
    .read_valid        (read_valid[5]),
    .read_data         (read_data[5]),
    .published_pointer (published_pointer[5])
  );

  btu_prefetch #(
    .PREFETCH_WORDS (PREFETCH_WORDS)
  ) u_prefetch_mot_wr (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .read_valid        (read_valid[5]),
    .read_data         (read_data[5]),
    .published_pointer (published_pointer[5]),
    .read_credit       (read_credit[5]),
    .head_valid        (head_valid[5]),
    .head_words        (head_words[5]),
    .head_data         (head_data[5]),
    .next_valid        (next_valid[5]),
    .next_words        (next_words[5]),
    .pop               (pop[5]),
    .pending_words     (pending_words[5])
  );

  // packer and frame buffers
  logic [1:0]  fb_write_enable;
  logic [8:0]  fb_write_address;
  logic [31:0] fb_write_data;
  logic [1:0]  fb_read_enable;
  logic [8:0]  fb_read_address;
  logic [31:0] fb_read_data_0;
  logic [31:0] fb_read_data_1;

  logic [1:0]  buffer_full;
  logic [8:0]  buffer_length_0;
  logic [8:0]  buffer_length_1;
  logic [1:0]  buffer_sequence_0;
  logic [1:0]  buffer_sequence_1;
  logic [1:0]  buffer_reading;
  logic [1:0]  buffer_sent;

  logic        header_busy;
  logic        flush_start;
  logic        flush_done;
  logic [31:0] frame_count;

  btu_packer u_packer (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .rst_sync_n        (core_rst_sync_n),
    .scan_en           (scan_en),
    .trace_enable      (trace_enable),
    .payload_limit     (payload_limit),
    .mac_destination   (mac_destination),
    .mac_source        (mac_source),
    .ethertype         (ethertype),
    .timestamp         (timestamp),
    .header_busy       (header_busy),
    .head_valid        (head_valid),
    .head_words        (head_words),
    .head_data         (head_data),
    .next_valid        (next_valid),
    .next_words        (next_words),
    .pending_words     (pending_words),
    .pop               (pop),
    .fb_write_enable   (fb_write_enable),
    .fb_write_address  (fb_write_address),
    .fb_write_data     (fb_write_data),
    .buffer_full       (buffer_full),
    .buffer_length_0   (buffer_length_0),
    .buffer_length_1   (buffer_length_1),
    .buffer_sequence_0 (buffer_sequence_0),
    .buffer_sequence_1 (buffer_sequence_1),
    .buffer_reading    (buffer_reading),
    .buffer_sent       (buffer_sent),
    .flush_start       (flush_start),
    .flush_done        (flush_done),
    .frame_count       (frame_count)
  );

  btu_sram_2p512x32 u_frame_buffer_0 (
    .a_clk        (clk_core),
    .a_enable     (fb_write_enable[0]),
    .a_write      (1'b1),
    .a_read       (1'b0),
    .a_address    (fb_write_address),
    .a_write_data (fb_write_data),
    .a_read_data  (),
    .b_clk        (clk_mac),
    .b_enable     (fb_read_enable[0]),
    .b_write      (1'b0),
    .b_read       (1'b1),
    .b_address    (fb_read_address),
    .b_write_data (32'd0),
    .b_read_data  (fb_read_data_0)
  );

  btu_sram_2p512x32 u_frame_buffer_1 (
    .a_clk        (clk_core),
    .a_enable     (fb_write_enable[1]),
    .a_write      (1'b1),
    .a_read       (1'b0),
    .a_address    (fb_write_address),
    .a_write_data (fb_write_data),
    .a_read_data  (),
    .b_clk        (clk_mac),
    .b_enable     (fb_read_enable[1]),
    .b_write      (1'b0),
    .b_read       (1'b1),
    .b_address    (fb_read_address),
    .b_write_data (32'd0),
    .b_read_data  (fb_read_data_1)
  );

  // frame output
  btu_frame_out u_frame_out (
    .clk               (clk_mac),
    .rst_n             (mac_rst_n),
    .rst_sync_n        (mac_rst_sync_n),
    .buffer_full       (buffer_full),
    .buffer_length_0   (buffer_length_0),
    .buffer_length_1   (buffer_length_1),
    .buffer_sequence_0 (buffer_sequence_0),
    .buffer_sequence_1 (buffer_sequence_1),
    .buffer_reading    (buffer_reading),
    .buffer_sent       (buffer_sent),
    .fb_read_enable    (fb_read_enable),
    .fb_read_address   (fb_read_address),
    .fb_read_data_0    (fb_read_data_0),
    .fb_read_data_1    (fb_read_data_1),
    .fs_tdata          (fs_tdata),
    .fs_tvalid         (fs_tvalid),
    .fs_tlast          (fs_tlast),
    .fs_tready         (fs_tready)
  );

  // register block and core settings
  logic              config_request;
  logic              config_ack;
  logic              config_wanted;
  logic              hold_trace_enable;
  logic [5:0]        hold_channel_enable;
  logic [2:0]        hold_response_enable;
  logic [5:0][31:0]  hold_filter_base;
  logic [5:0][31:0]  hold_filter_limit;
  logic [5:0]        hold_filter_enable;
  logic [8:0]        hold_payload_limit;
  logic [15:0]       hold_time_interval;
  logic [47:0]       hold_mac_destination;
  logic [47:0]       hold_mac_source;
  logic [15:0]       hold_ethertype;
  logic              flush_request;
  logic              flush_ack;
  logic              status_request;
  logic              status_ack;
  logic [5:0][15:0]  status_drop_count;
  logic [31:0]       status_frame_count;

  btu_regs #(
    .HIST_DEPTH (HIST_DEPTH)
  ) u_regs (
    .clk                  (clk_reg),
    .rst_n                (reg_rst_n),
    .scan_en              (scan_en),
    .reg_req              (reg_req),
    .reg_we               (reg_we),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .config_request       (config_request),
    .config_ack           (config_ack),
    .config_wanted        (config_wanted),
    .hold_trace_enable    (hold_trace_enable),
    .hold_channel_enable  (hold_channel_enable),
    .hold_response_enable (hold_response_enable),
    .hold_filter_base     (hold_filter_base),
    .hold_filter_limit    (hold_filter_limit),
    .hold_filter_enable   (hold_filter_enable),
    .hold_payload_limit   (hold_payload_limit),
    .hold_time_interval   (hold_time_interval),
    .hold_mac_destination (hold_mac_destination),
    .hold_mac_source      (hold_mac_source),
    .hold_ethertype       (hold_ethertype),
    .flush_request        (flush_request),
    .flush_ack            (flush_ack),
    .status_request       (status_request),
    .status_ack           (status_ack),
    .status_drop_count    (status_drop_count),
    .status_frame_count   (status_frame_count)
  );

  btu_config u_config (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .config_request       (config_request),
    .config_ack           (config_ack),
    .config_wanted        (config_wanted),
    .hold_trace_enable    (hold_trace_enable),
    .hold_channel_enable  (hold_channel_enable),
    .hold_response_enable (hold_response_enable),
    .hold_filter_base     (hold_filter_base),
    .hold_filter_limit    (hold_filter_limit),
    .hold_filter_enable   (hold_filter_enable),
    .hold_payload_limit   (hold_payload_limit),
    .hold_time_interval   (hold_time_interval),
    .hold_mac_destination (hold_mac_destination),
    .hold_mac_source      (hold_mac_source),
    .hold_ethertype       (hold_ethertype),
    .header_busy          (header_busy),
    .trace_enable         (trace_enable),
    .channel_enable       (channel_enable),
    .response_enable      (response_enable),
    .filter_base          (filter_base),
    .filter_limit         (filter_limit),
    .filter_enable        (filter_enable),
    .payload_limit        (payload_limit),
    .time_interval        (time_interval),
    .mac_destination      (mac_destination),
    .mac_source           (mac_source),
    .ethertype            (ethertype),
    .settings_loaded      (settings_loaded),
    .settings_load        (settings_load),
    .flush_request        (flush_request),
    .flush_ack            (flush_ack),
    .flush_start          (flush_start),
    .flush_done           (flush_done),
    .status_request       (status_request),
    .status_ack           (status_ack),
    .drop_count           (drop_count),
    .frame_count          (frame_count),
    .status_drop_count    (status_drop_count),
    .status_frame_count   (status_frame_count)
  );

endmodule
