// Code NCO and LFSR code generator
module olc_code_gen
  import olc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              load,
  input  logic              epoch,
  input  logic [31:0]       load_phase,
  input  logic [9:0]        load_g1,
  input  logic [9:0]        load_g2,
  input  logic [9:0]        load_index,
  input  logic [9:0]        g1_init,
  input  logic [9:0]        g2_init,
  input  logic [9:0]        g1_taps,
  input  logic [9:0]        g2_taps,
  input  logic [9:0]        code_last,
  input  logic [RATE_W-1:0] rate,
  output logic              chip,
  output logic [15:0]       code_phase
);

  // Code phase: the carry out of q(n) + rate(n) steps the code after sample n
  logic [RATE_W-1:0] phase;
  logic [RATE_W-1:0] phase_now;
  logic [RATE_W:0]   phase_sum;
  logic              step;
  assign phase_now = load ? {load_phase, 8'd0} : phase;
  assign phase_sum = {1'b0, phase_now} + {1'b0, rate};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      step <= 1'b0;
    end else begin
      phase <= phase_sum[RATE_W-1:0];
      step <= phase_sum[RATE_W];
    end
  end

  // Shift both registers, or reload them at the end of the code period. The
  // registers hold the states of the previous sample, so the step that the
  // previous carry asked for is applied here.
  logic       wrap;
  logic [9:0] g1;
  logic [9:0] g2;
  logic [9:0] index;
  logic [9:0] g1_next;
  logic [9:0] g2_next;
  logic [9:0] index_next;
  assign wrap = index == code_last;

  always_comb begin
    g1_next = g1;
    g2_next = g2;
    index_next = index;
    if (load) begin
      g1_next = load_g1;
      g2_next = load_g2;
      index_next = load_index;
    end else if (step && wrap) begin
      g1_next = g1_init;
      g2_next = g2_init;
      index_next = 10'd0;
    end else if (step) begin
      g1_next = {g1[8:0], ^(g1 & g1_taps)};
      g2_next = {g2[8:0], ^(g2 & g2_taps)};
      index_next = index + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g1 <= 10'd0;
      g2 <= 10'd0;
      index <= 10'd0;
    end else begin
      g1 <= g1_next;
      g2 <= g2_next;
      index <= index_next;
    end
  end

  assign chip = g1[9] ^ g2[9];

  // Capture {chip index, q[39:34]} of the epoch's own sample
  logic phase_clk;

  olc_clock_gate u_phase_gate (
    .clk       (clk),
    .enable    (epoch),
    .scan_en   (scan_en),
    .gated_clk (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    code_phase <= {index_next, phase_now[RATE_W-1:RATE_W-6]};
  end

endmodule
