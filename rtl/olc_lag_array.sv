// Lag array
module olc_lag_array
  import olc_pkg::*;
(
  input  logic               clk,
  input  logic [4:0]         smp_i,
  input  logic [4:0]         smp_q,
  input  logic               chip,
  input  logic               token,
  output logic [2*ACC_W-1:0] dump
);

  logic [4:0]         root_i;
  logic [4:0]         root_q;
  logic               root_chip;
  logic               root_token;
  // The line ends at the last lag, whose own registers drive the last bits.
  // verilator lint_off UNUSEDSIGNAL
  logic [ROWS:0]      chip_line;
  logic [ROWS:0]      token_line;
  // verilator lint_on UNUSEDSIGNAL
  logic [2*ACC_W-1:0] row_dump [ROWS];

  // Register the sample once at the root of the broadcast tree, and the chip
  // and token with it, so that lag 0 sees chip c(n) beside sample n.
  always_ff @(posedge clk) begin
    root_i <= smp_i;
    root_q <= smp_q;
    root_chip <= chip;
    root_token <= token;
  end

  assign chip_line[0] = root_chip;
  assign token_line[0] = root_token;

  // The replica and the token shift one lag per cycle while every lag sees
  // the same sample, as data shifts through the cells of the systolic
  // convolver (Park and Moon, "A Study on the Design of 2-Dimension
  // Convolution with Systolic Array", section II). Lag k thus multiplies
  // sample n by chip c(n-k) and dumps k cycles after lag 0.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    olc_lag_row u_row (
      .clk      (clk),
      .smp_i    (root_i),
      .smp_q    (root_q),
      .chip_in  (chip_line[row]),
      .token_in (token_line[row]),
      .chip_out (chip_line[row+1]),
      .token_out(token_line[row+1]),
      .dump     (row_dump[row])
    );
  end

  // collect the rows
  olc_dump_mux u_dump (
    .clk     (clk),
    .row_dump(row_dump),
    .dump    (dump)
  );

endmodule
