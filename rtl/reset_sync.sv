module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic stage1_n;
  logic stage2_n;

  // Both edges of the reset pass two stages, so that the reset reaches the
  // logic only at edges of clk, like any synchronous signal.
  always_ff @(posedge clk) begin
    stage1_n <= rst_n_in;
    stage2_n <= stage1_n;
  end

  // scan controls the reset directly
  assign rst_out = test_mode ? !rst_n_in : !stage2_n;

endmodule
