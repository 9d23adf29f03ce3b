// Open-loop model of one channel
module olc_model_chan
  import olc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // commit hold (ring domain, stable while staged) and strobes
  input  logic [67:0]       hold_car_r,
  input  logic [36:0]       hold_car_d,
  input  logic [12:0]       hold_car_a,
  input  logic [67:0]       hold_code_r,
  input  logic [36:0]       hold_code_d,
  input  logic [12:0]       hold_code_a,
  input  logic              stage,
  input  logic              load,

  output logic [RATE_W-1:0] car_rate,
  output logic [RATE_W-1:0] code_rate
);

  localparam int TICK_W = $clog2(MODEL_TICK_CYCLES);
  localparam logic [TICK_W-1:0] PUBLISH = TICK_W'(MODEL_TICK_CYCLES - 1);

  // Tick phase, restarted at the load epoch
  // The load arrives with the epoch's sample two stages before the partition
  // port, so the phase starts two counts before the publish slot and the first
  // rate meets the load epoch's sample.
  logic              running;
  logic [TICK_W-1:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase <= '0;
    end else if (load) begin
      running <= 1'b1;
      phase <= PUBLISH - TICK_W'(1);
    end else if (running) begin
      phase <= phase + TICK_W'(1);
    end
  end

  // Decode the serial windows
  logic publish;
  logic sum_bits;
  logic change_bits;
  logic first_bit;
  assign publish = running && (phase == PUBLISH);
  assign sum_bits = running && (phase < TICK_W'(68));
  assign change_bits = running && (phase < TICK_W'(13));
  assign first_bit = phase == '0;

  // Gate each register group
  logic pending_clk;
  logic sum_clk;
  logic change_clk;
  logic rate_clk;

  olc_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (stage),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  olc_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (load || sum_bits),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  olc_clock_gate u_change_gate (
    .clk       (clk),
    .enable    (load || change_bits),
    .scan_en   (scan_en),
    .gated_clk (change_clk)
  );

  olc_clock_gate u_rate_gate (
    .clk       (clk),
    .enable    (!rst_n || publish),
    .scan_en   (scan_en),
    .gated_clk (rate_clk)
  );

  // Carrier and code rates
  olc_model u_car (
    .rst_n       (rst_n),
    .pending_clk (pending_clk),
    .sum_clk     (sum_clk),
    .change_clk  (change_clk),
    .rate_clk    (rate_clk),
    .hold_r      (hold_car_r),
    .hold_d      (hold_car_d),
    .hold_a      (hold_car_a),
    .load        (load),
    .first_bit   (first_bit),
    .change_bits (change_bits),
    .rate        (car_rate)
  );

  olc_model u_code (
    .rst_n       (rst_n),
    .pending_clk (pending_clk),
    .sum_clk     (sum_clk),
    .change_clk  (change_clk),
    .rate_clk    (rate_clk),
    .hold_r      (hold_code_r),
    .hold_d      (hold_code_d),
    .hold_a      (hold_code_a),
    .load        (load),
    .first_bit   (first_bit),
    .change_bits (change_bits),
    .rate        (code_rate)
  );

endmodule
