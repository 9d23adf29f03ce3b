// Lag accumulator adder
module olc_lag_adder
  import olc_pkg::*;
(
  input  logic [ACC_W-1:0] acc,
  input  logic             clear,
  input  logic [4:0]       sample,
  input  logic             negate,
  output logic [ACC_W-1:0] sum
);

  localparam int LOW_W = 5;
  localparam int HIGH_W = ACC_W - LOW_W;
  localparam int BLOCK = 4;

  logic [ACC_W-1:0]  base;
  logic [LOW_W-1:0]  addend;
  logic [LOW_W-1:0]  propagate;
  logic [LOW_W-1:0]  carry_generate;
  logic [LOW_W:0]    carry;
  logic              sign;
  logic              step;
  logic [HIGH_W-1:0] high;
  logic [HIGH_W-2:0] flipped;
  logic [HIGH_W-1:0] local_ones;
  logic [HIGH_W-1:0] block_ones;
  logic [HIGH_W-1:0] ones_below;

  // clear on the token
  assign base = acc & ~{ACC_W{clear}};

  // Negate as the ones' complement plus a carry in. A gap arrives as a zero
  // sample, and its complement plus one is zero again.
  assign addend = sample ^ {LOW_W{negate}};
  assign carry[0] = negate;

  // add the low bits
  assign propagate = base[LOW_W-1:0] ^ addend;
  assign carry_generate = base[LOW_W-1:0] & addend;
  for (genvar index = 0; index < LOW_W; index++) begin : g_low
    assign carry[index+1] = carry_generate[index] | (propagate[index] & carry[index]);
  end
  assign sum[LOW_W-1:0] = propagate ^ carry[LOW_W-1:0];

  // The addend's upper bits all equal its sign, so the upper bits only move
  // by the carry out minus the sign (-1, 0 or +1). A decrement is an
  // increment of the complement, so one all-ones prefix serves both.
  assign sign = addend[LOW_W-1];
  assign step = carry[LOW_W] ^ sign;
  assign high = base[ACC_W-1:LOW_W];
  assign flipped = high[HIGH_W-2:0] ^ {(HIGH_W-1){sign}};

  // find the all-ones prefix, rippling inside blocks of four and across them
  for (genvar index = 0; index < HIGH_W; index++) begin : g_prefix
    if (index % BLOCK == 0) begin : g_first
      assign local_ones[index] = 1'b1;
    end else begin : g_next
      assign local_ones[index] = local_ones[index-1] & flipped[index-1];
    end
    if (index < BLOCK) begin : g_first_block
      assign block_ones[index] = 1'b1;
    end else if (index % BLOCK == 0) begin : g_block_start
      assign block_ones[index] = block_ones[index-BLOCK] & local_ones[index-1] & flipped[index-1];
    end else begin : g_block_rest
      assign block_ones[index] = block_ones[index-1];
    end
    assign ones_below[index] = block_ones[index] & local_ones[index];
  end

  assign sum[ACC_W-1:LOW_W] = high ^ ({HIGH_W{step}} & ones_below);

endmodule
