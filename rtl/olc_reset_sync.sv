// Reset synchronizer
module olc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // Assert and release two clocks after the input, both edges synchronous.
  olc_sync #(.RESET_VALUE(1'b0)) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n_in),
    .q     (rst_n_out)
  );

endmodule
