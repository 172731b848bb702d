module btu_prefetch #(
  parameter int PREFETCH_WORDS = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        read_valid,
  input  logic [31:0] read_data,
  input  logic [9:0]  published_pointer,
  output logic        read_credit,

  output logic        head_valid,
  output logic [1:0]  head_words,
  output logic [31:0] head_data,
  output logic        next_valid,
  output logic [1:0]  next_words,
  input  logic        pop,
  output logic [9:0]  pending_words
);

  localparam int SLOT_BITS  = $clog2(PREFETCH_WORDS);
  localparam int COUNT_BITS = $clog2(PREFETCH_WORDS + 1);

  localparam logic [SLOT_BITS-1:0]  LAST_SLOT = SLOT_BITS'(PREFETCH_WORDS - 1);
  localparam logic [COUNT_BITS-1:0] FULL      = COUNT_BITS'(PREFETCH_WORDS);

  function automatic logic [SLOT_BITS-1:0] following(input logic [SLOT_BITS-1:0] slot);
    return (slot == LAST_SLOT) ? '0 : slot + 1'b1;
  endfunction

  logic [PREFETCH_WORDS-1:0][31:0] buffer_word;
  logic [COUNT_BITS-1:0]           count;
  logic [PREFETCH_WORDS-1:0]       head_select;
  logic [PREFETCH_WORDS-1:0]       next_select;
  logic [SLOT_BITS-1:0]            tail_slot;
  logic [1:0]                      record_left;
  logic [9:0]                      pop_pointer;

  // every word popped frees a place for the FIFO to read into
  assign read_credit = pop;

  // The head pointer is one-hot, so that the head and next words are selected straight from flops
  // on the path into the packer's arbiter.
  assign next_select = {head_select[PREFETCH_WORDS-2:0], head_select[PREFETCH_WORDS-1]};

  always_comb begin
    head_data  = '0;
    next_words = '0;
    for (int slot = 0; slot < PREFETCH_WORDS; slot++) begin
      head_data  = head_data | ({32{head_select[slot]}} & buffer_word[slot]);
      next_words = next_words | ({2{next_select[slot]}} & 2'(buffer_word[slot] >> 25));
    end
  end

  // head record, complete only at a record boundary
  assign head_words = head_data[26:25];
  assign head_valid = (record_left == 2'd0) & (count != '0) & (count >= COUNT_BITS'(head_words));

  // The record behind the head word, for a grant in the cycle that pops the last word of the head
  // record. The packer uses it only in that cycle.
  assign next_valid = (count >= COUNT_BITS'(2)) & (count > COUNT_BITS'(next_words));

  // one clock gate per word in place of load multiplexers
  for (genvar slot = 0; slot < PREFETCH_WORDS; slot++) begin : g_slot
    logic        word_clk;
    logic [31:0] word;

    btu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (read_valid & (tail_slot == SLOT_BITS'(slot))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= read_data;
    end

    assign buffer_word[slot] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      head_select <= PREFETCH_WORDS'(1);
      tail_slot <= '0;
      record_left <= 2'd0;
      pop_pointer <= 10'd0;
      pending_words <= 10'd0;
    end else begin
      count <= count - COUNT_BITS'(pop) + COUNT_BITS'(read_valid);
      if (pop) begin
        head_select <= next_select;
        record_left <= ((record_left == 2'd0) ? head_words : record_left) - 2'd1;
      end
      if (read_valid) begin
        tail_slot <= following(tail_slot);
      end
      pop_pointer <= pop_pointer + {9'd0, pop};
      pending_words <= published_pointer - pop_pointer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(pop && count == '0));
      assert (!(read_valid && !pop && count == FULL));
    end
  end

endmodule
