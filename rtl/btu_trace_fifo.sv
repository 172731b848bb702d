module btu_trace_fifo #(
  parameter int PREFETCH_WORDS = 7
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,
  output logic        word_ready,

  input  logic        read_credit,
  output logic        read_valid,
  output logic [31:0] read_data,
  output logic [9:0]  published_pointer
);

  localparam int CREDIT_BITS = $clog2(PREFETCH_WORDS + 1);

  logic        accept;
  logic [9:0]  write_pointer;
  logic [9:0]  used_next;
  logic        write_enable_pin;
  logic        write_last_pin;
  logic [9:0]  write_address_pin;
  logic [31:0] write_data_pin;

  logic [9:0]  read_pointer;
  logic [CREDIT_BITS-1:0] credits;
  logic        issue;
  logic        read_enable_pin;
  logic [8:0]  read_address_pin;
  logic        macro_read_valid;
  logic [31:0] macro_read_data;

  // write side
  assign accept = word_valid & word_ready;

  // The read pointer of this cycle is used, so a word freed by a read issued now becomes free one
  // cycle later. This keeps the credit input out of the path to word_ready.
  assign used_next = write_pointer + {9'd0, accept} - read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 10'd0;
      write_enable_pin <= 1'b0;
      write_last_pin <= 1'b0;
      published_pointer <= 10'd0;
      word_ready <= 1'b1;
    end else begin
      write_pointer <= write_pointer + {9'd0, accept};
      write_enable_pin <= accept;
      write_last_pin <= accept & word_last;
      word_ready <= used_next != 10'd512;
      if (write_enable_pin && write_last_pin) begin
        published_pointer <= write_address_pin + 10'd1;
      end
    end
  end

  // write pin registers
  always_ff @(posedge clk) begin
    if (accept) begin
      write_address_pin <= write_pointer;
      write_data_pin <= word_data;
    end
  end

  // read issue, one credit per free place in the prefetch buffer counting reads in flight
  assign issue = (published_pointer != read_pointer) & ((credits != '0) | read_credit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 10'd0;
      credits <= CREDIT_BITS'(PREFETCH_WORDS);
      read_enable_pin <= 1'b0;
      macro_read_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer + {9'd0, issue};
      credits <= credits - CREDIT_BITS'(issue) + CREDIT_BITS'(read_credit);
      read_enable_pin <= issue;
      macro_read_valid <= read_enable_pin;
      read_valid <= macro_read_valid;
    end
  end

  // read pin registers
  always_ff @(posedge clk) begin
    if (issue) begin
      read_address_pin <= read_pointer[8:0];
    end
    read_data <= macro_read_data;
  end

  btu_sram_2p512x32 u_sram (
    .a_clk        (clk),
    .a_enable     (write_enable_pin),
    .a_write      (1'b1),
    .a_read       (1'b0),
    .a_address    (write_address_pin[8:0]),
    .a_write_data (write_data_pin),
    .a_read_data  (),
    .b_clk        (clk),
    .b_enable     (read_enable_pin),
    .b_write      (1'b0),
    .b_read       (1'b1),
    .b_address    (read_address_pin),
    .b_write_data (32'd0),
    .b_read_data  (macro_read_data)
  );

  // the macro has no collision logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(write_enable_pin && read_enable_pin && write_address_pin[8:0] == read_address_pin));
      assert (!(read_credit && !issue && credits == CREDIT_BITS'(PREFETCH_WORDS)));
    end
  end

endmodule
