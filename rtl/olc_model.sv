// Forward-difference rate evaluator
module olc_model
  import olc_pkg::*;
(
  input  logic              rst_n,

  // gated clocks from the channel's sequencer
  input  logic              pending_clk,
  input  logic              sum_clk,
  input  logic              change_clk,
  input  logic              rate_clk,

  // committed coefficients, r already biased by 2^27
  input  logic [67:0]       hold_r,
  input  logic [36:0]       hold_d,
  input  logic [12:0]       hold_a,

  // sequencer
  input  logic              load,
  input  logic              first_bit,
  input  logic              change_bits,

  output logic [RATE_W-1:0] rate
);

  // Keep the pending set
  logic [67:0] pending_r;
  logic [36:0] pending_d;
  logic [12:0] pending_a;

  always_ff @(posedge pending_clk) begin
    pending_r <= hold_r;
    pending_d <= hold_d;
    pending_a <= hold_a;
  end

  // Running state: sum = r + 2^27, step = d, change = a
  // The sum is biased by half an output LSB, so its top 40 bits are the
  // rounded rate and no rounding adder is needed at the tick. The step is
  // kept at the full 68 bits because it may grow past its loaded width.
  logic [67:0] sum;
  logic [67:0] step;
  logic [12:0] change;
  logic        sum_carry;
  logic        step_carry;

  // Add serially, LSB first, both sums in one pass
  // Each pass reads the old step bit before its new value replaces it.
  logic sum_carry_in;
  logic sum_bit;
  logic step_operand;
  logic step_carry_in;
  logic step_bit;
  assign sum_carry_in = sum_carry && !first_bit;
  assign sum_bit = sum[0] ^ step[0] ^ sum_carry_in;
  assign step_operand = change_bits ? change[0] : change[12];
  assign step_carry_in = step_carry && !first_bit;
  assign step_bit = step[0] ^ step_operand ^ step_carry_in;

  always_ff @(posedge sum_clk) begin
    if (load) begin
      sum <= pending_r;
      step <= {{31{pending_d[36]}}, pending_d};
    end else begin
      sum <= {sum_bit, sum[67:1]};
      step <= {step_bit, step[67:1]};
    end
  end

  always_ff @(posedge sum_clk) begin
    sum_carry <= (sum[0] & step[0]) | (sum_carry_in & (sum[0] ^ step[0]));
    step_carry <= (step[0] & step_operand) | (step_carry_in & (step[0] ^ step_operand));
  end

  // Rotate the change so that it is home after its 13 bits
  always_ff @(posedge change_clk) begin
    if (load) begin
      change <= pending_a;
    end else begin
      change <= {change[0], change[12:1]};
    end
  end

  // Publish the rounded rate at the tick
  always_ff @(posedge rate_clk) begin
    if (!rst_n) begin
      rate <= '0;
    end else begin
      rate <= sum[67:68-RATE_W];
    end
  end

endmodule
