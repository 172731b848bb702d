module btu_prefetch (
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
  input  logic        pop,
  output logic [9:0]  pending_words
);

  localparam int BUFFER_WORDS = 4;

  logic [BUFFER_WORDS-1:0][31:0] buffer_word;
  logic [2:0]                    count;
  logic [1:0]                    head_slot;
  logic [1:0]                    tail_slot;
  logic [1:0]                    record_left;
  logic [9:0]                    pop_pointer;

  // every word popped frees a place for the FIFO to read into
  assign read_credit = pop;

  // head record, complete only at a record boundary
  assign head_data  = buffer_word[head_slot];
  assign head_words = head_data[26:25];
  assign head_valid = (record_left == 2'd0) & (count != 3'd0) & (count >= {1'b0, head_words});

  // one clock gate per word in place of load multiplexers
  assign tail_slot = head_slot + count[1:0];

  for (genvar slot = 0; slot < BUFFER_WORDS; slot++) begin : g_slot
    logic        word_clk;
    logic [31:0] word;

    btu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (read_valid & (tail_slot == 2'(slot))),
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
      count <= 3'd0;
      head_slot <= 2'd0;
      record_left <= 2'd0;
      pop_pointer <= 10'd0;
      pending_words <= 10'd0;
    end else begin
      count <= count - {2'b00, pop} + {2'b00, read_valid};
      head_slot <= head_slot + {1'b0, pop};
      if (pop) begin
        record_left <= ((record_left == 2'd0) ? head_words : record_left) - 2'd1;
      end
      pop_pointer <= pop_pointer + {9'd0, pop};
      pending_words <= published_pointer - pop_pointer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(pop && count == 3'd0));
      assert (!(read_valid && !pop && count == 3'(BUFFER_WORDS)));
    end
  end

endmodule
