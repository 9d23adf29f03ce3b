// Carrier NCO and phase adder
module olc_carrier_nco
  import olc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              load,
  input  logic [31:0]       load_phase,
  input  logic [RATE_W-1:0] rate,
  input  logic [RES_W-1:0]  residual,
  output logic [4:0]        angle
);

  // Phase accumulator holds p(n + 1) while sample n is presented
  logic [RATE_W-1:0] phase;
  logic [RATE_W-1:0] phase_now;
  assign phase_now = load ? {load_phase, 8'd0} : phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase_now + rate;
    end
  end

  // Add the residual, keep the table index
  logic [23:0] theta;
  assign theta = phase_now[RATE_W-1:RATE_W-24] + residual;

  always_ff @(posedge clk) begin
    angle <= theta[23:19];
  end

endmodule
