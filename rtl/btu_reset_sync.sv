module btu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n,
  output logic rst_sync_n
);

  logic [1:0] release_stage;
  logic       assert_stage;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  assign rst_n = test_mode ? rst_n_in : release_stage[1];

  // synchronous assertion and release
  btu_sync u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (assert_stage)
  );

  assign rst_sync_n = test_mode ? rst_n_in : assert_stage;

endmodule
