// Complex lag
module olc_lag
  import olc_pkg::*;
(
  input  logic               clk,
  input  logic [4:0]         smp_i,
  input  logic [4:0]         smp_q,
  input  logic               chip_in,
  input  logic               token_in,
  output logic               chip,
  output logic               token,
  output logic [2*ACC_W-1:0] acc
);

  logic [ACC_W-1:0] next_i;
  logic [ACC_W-1:0] next_q;

  // shift replica and token one lag per cycle
  always_ff @(posedge clk) begin
    chip <= chip_in;
    token <= token_in;
  end

  // accumulate, restarting on the token
  olc_lag_adder u_add_i (
    .acc   (acc[2*ACC_W-1:ACC_W]),
    .clear (token),
    .sample(smp_i),
    .negate(chip),
    .sum   (next_i)
  );

  olc_lag_adder u_add_q (
    .acc   (acc[ACC_W-1:0]),
    .clear (token),
    .sample(smp_q),
    .negate(chip),
    .sum   (next_q)
  );

  always_ff @(posedge clk) begin
    acc <= {next_i, next_q};
  end

endmodule
