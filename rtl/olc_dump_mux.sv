// Cross-row dump stage
module olc_dump_mux
  import olc_pkg::*;
(
  input  logic               clk,
  input  logic [2*ACC_W-1:0] row_dump [ROWS],
  output logic [2*ACC_W-1:0] dump
);

  logic [2*ACC_W-1:0] row_or [ROWS];

  // OR the row registers, at most one is non-zero
  assign row_or[0] = row_dump[0];
  for (genvar row = 1; row < ROWS; row++) begin : g_or
    assign row_or[row] = row_or[row-1] | row_dump[row];
  end

  always_ff @(posedge clk) begin
    dump <= row_or[ROWS-1];
  end

endmodule
