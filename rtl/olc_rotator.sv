// Carrier rotator
module olc_rotator (
  input  logic             clk,
  input  logic [4:0]       angle,
  input  logic [3:0]       sample_i,
  input  logic [3:0]       sample_q,
  output logic [4:0]       rotated_i,
  output logic [4:0]       rotated_q
);

  // Look up round(21 cos) and round(21 sin) at the middle of each of the 32
  // sectors, with the sine negated as well for the Q output.
  logic signed [5:0] cosine;
  logic signed [5:0] sine;
  logic [11:0]       entry;

  always_comb begin
    case (angle)
      5'd0: entry = {6'sd21, 6'sd2};
      5'd1: entry = {6'sd20, 6'sd6};
      5'd2: entry = {6'sd19, 6'sd10};
      5'd3: entry = {6'sd16, 6'sd13};
      5'd4: entry = {6'sd13, 6'sd16};
      5'd5: entry = {6'sd10, 6'sd19};
      5'd6: entry = {6'sd6, 6'sd20};
      5'd7: entry = {6'sd2, 6'sd21};
      5'd8: entry = {-6'sd2, 6'sd21};
      5'd9: entry = {-6'sd6, 6'sd20};
      5'd10: entry = {-6'sd10, 6'sd19};
      5'd11: entry = {-6'sd13, 6'sd16};
      5'd12: entry = {-6'sd16, 6'sd13};
      5'd13: entry = {-6'sd19, 6'sd10};
      5'd14: entry = {-6'sd20, 6'sd6};
      5'd15: entry = {-6'sd21, 6'sd2};
      5'd16: entry = {-6'sd21, -6'sd2};
      5'd17: entry = {-6'sd20, -6'sd6};
      5'd18: entry = {-6'sd19, -6'sd10};
      5'd19: entry = {-6'sd16, -6'sd13};
      5'd20: entry = {-6'sd13, -6'sd16};
      5'd21: entry = {-6'sd10, -6'sd19};
      5'd22: entry = {-6'sd6, -6'sd20};
      5'd23: entry = {-6'sd2, -6'sd21};
      5'd24: entry = {6'sd2, -6'sd21};
      5'd25: entry = {6'sd6, -6'sd20};
      5'd26: entry = {6'sd10, -6'sd19};
      5'd27: entry = {6'sd13, -6'sd16};
      5'd28: entry = {6'sd16, -6'sd13};
      5'd29: entry = {6'sd19, -6'sd10};
      5'd30: entry = {6'sd20, -6'sd6};
      default: entry = {6'sd21, -6'sd2};
    endcase
  end

  assign cosine = entry[11:6];
  assign sine = entry[5:0];

  // Register the coefficients beside the sample
  logic signed [5:0] cosine_q;
  logic signed [5:0] sine_q;
  logic signed [5:0] sine_negated_q;
  logic [3:0]        sample_i_q;
  logic [3:0]        sample_q_q;

  always_ff @(posedge clk) begin
    cosine_q <= cosine;
    sine_q <= sine;
    sine_negated_q <= -sine;
    sample_i_q <= sample_i;
    sample_q_q <= sample_q;
  end

  // Radix-4 Booth recoding of the 4-bit sample, as in the multiplier of Park
  // and Moon, "A Study on the Design of 2-Dimension Convolution with Systolic
  // Array", section III. Each sample gives two digits in -2 to 2, so a
  // product is two selected multiples of the coefficient.
  function automatic logic signed [7:0] booth_term(input logic [2:0] triplet, input logic signed [5:0] coefficient);
    logic signed [7:0] single;
    logic signed [7:0] double;
    single = 8'(coefficient);
    double = single <<< 1;
    case (triplet)
      3'b001: booth_term = single;
      3'b010: booth_term = single;
      3'b011: booth_term = double;
      3'b100: booth_term = -double;
      3'b101: booth_term = -single;
      3'b110: booth_term = -single;
      default: booth_term = 8'sd0;
    endcase
  endfunction

  function automatic logic signed [9:0] booth_product(input logic [3:0] sample, input logic signed [5:0] coefficient);
    logic signed [9:0] low;
    logic signed [9:0] high;
    low = 10'(booth_term({sample[1:0], 1'b0}, coefficient));
    high = 10'(booth_term(sample[3:1], coefficient));
    booth_product = low + (high <<< 2);
  endfunction

  // Sum the products with the rounding offset and drop four bits. For 4-bit
  // samples and this table the result stays within -14 to 15, so the limit
  // to -15..15 never acts and needs no logic.
  logic signed [9:0] sum_i;
  logic signed [9:0] sum_q;
  assign sum_i = booth_product(sample_i_q, cosine_q) + booth_product(sample_q_q, sine_q) + 10'sd8;
  assign sum_q = booth_product(sample_q_q, cosine_q) + booth_product(sample_i_q, sine_negated_q) + 10'sd8;

  always_ff @(posedge clk) begin
    rotated_i <= sum_i[8:4];
    rotated_q <= sum_q[8:4];
  end

endmodule
