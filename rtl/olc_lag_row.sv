// Row of lags
module olc_lag_row
  import olc_pkg::*;
(
  input  logic               clk,
  input  logic [4:0]         smp_i,
  input  logic [4:0]         smp_q,
  input  logic               chip_in,
  input  logic               token_in,
  output logic               chip_out,
  output logic               token_out,
  output logic [2*ACC_W-1:0] dump
);

  logic [4:0]            row_i;
  logic [4:0]            row_q;
  logic [LAGS_PER_ROW:0] chip_line;
  logic [LAGS_PER_ROW:0] token_line;
  logic [2*ACC_W-1:0]    lag_acc [LAGS_PER_ROW];
  logic [2*ACC_W-1:0]    row_or [LAGS_PER_ROW];

  // broadcast bank of this row
  always_ff @(posedge clk) begin
    row_i <= smp_i;
    row_q <= smp_q;
  end

  // lags in line order
  assign chip_line[0] = chip_in;
  assign token_line[0] = token_in;

  for (genvar lag = 0; lag < LAGS_PER_ROW; lag++) begin : g_lag
    olc_lag u_lag (
      .clk     (clk),
      .smp_i   (row_i),
      .smp_q   (row_q),
      .chip_in (chip_line[lag]),
      .token_in(token_line[lag]),
      .chip    (chip_line[lag+1]),
      .token   (token_line[lag+1]),
      .acc     (lag_acc[lag])
    );
  end

  assign chip_out = chip_line[LAGS_PER_ROW];
  assign token_out = token_line[LAGS_PER_ROW];

  // Select the pre-dump sums of the lag that holds the token. At most one lag
  // of the array holds it, so an AND-OR selects without priority.
  assign row_or[0] = lag_acc[0] & {(2 * ACC_W){token_line[1]}};
  for (genvar lag = 1; lag < LAGS_PER_ROW; lag++) begin : g_or
    assign row_or[lag] = row_or[lag-1] | (lag_acc[lag] & {(2 * ACC_W){token_line[lag+1]}});
  end

  always_ff @(posedge clk) begin
    dump <= row_or[LAGS_PER_ROW-1];
  end

endmodule
