module btu_timestamp (
  input  logic        clk,
  input  logic        rst_n,
  output logic [47:0] timestamp
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp <= '0;
    end else begin
      timestamp <= timestamp + 48'd1;
    end
  end

endmodule
