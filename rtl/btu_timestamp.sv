module btu_timestamp (
  input  logic        clk,
  input  logic        rst_n,
  output logic [47:0] timestamp
);

  // Three 16-bit counters with registered carries: a 48-bit incrementer missed
  // clk_core by 0.53 ns at placement. Each carry is set in the cycle before the
  // lower part wraps, so all 48 bits step together.
  logic [15:0] count_low;
  logic [15:0] count_middle;
  logic [15:0] count_high;
  logic        carry_low;
  logic        carry_middle;

  assign timestamp = {count_high, count_middle, count_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_low <= '0;
      count_middle <= '0;
      count_high <= '0;
      carry_low <= 1'b0;
      carry_middle <= 1'b0;
    end else begin
      count_low <= count_low + 16'd1;
      carry_low <= count_low == 16'hfffe;
      carry_middle <= count_low == 16'hfffe && count_middle == 16'hffff;
      if (carry_low) begin
        count_middle <= count_middle + 16'd1;
      end
      if (carry_middle) begin
        count_high <= count_high + 16'd1;
      end
    end
  end

endmodule
