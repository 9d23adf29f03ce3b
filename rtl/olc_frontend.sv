// Channel front end
module olc_frontend
  import olc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // partition inputs
  input  logic [7:0]        smp_data,
  input  logic              smp_valid,
  input  logic              smp_epoch,
  input  logic              cfg_load,
  input  logic [RES_W-1:0]  res_data,
  input  logic              res_valid,
  input  logic [RATE_W-1:0] car_rate,
  input  logic [RATE_W-1:0] code_rate,

  // pending and working configuration
  output logic              load_epoch,
  input  logic [31:0]       pending_car_phase,
  input  logic [31:0]       pending_code_phase,
  input  logic [9:0]        pending_g1_state,
  input  logic [9:0]        pending_g2_state,
  input  logic [9:0]        pending_chip_index,
  input  logic [9:0]        working_g1_init,
  input  logic [9:0]        working_g2_init,
  input  logic [9:0]        working_g1_taps,
  input  logic [9:0]        working_g2_taps,
  input  logic [9:0]        working_code_last,

  // to the lags
  output logic [4:0]        rotated_i,
  output logic [4:0]        rotated_q,
  output logic              rotated_valid,
  output logic              chip,
  output logic              epoch,
  output logic              load,
  output logic              res_invalid,
  output logic [15:0]       epoch_number,
  output logic [15:0]       code_phase
);

  // Register every input at the edge
  logic [7:0]        smp_data_q;
  logic              smp_valid_q;
  logic              smp_epoch_q;
  logic              cfg_load_q;
  logic [RES_W-1:0]  res_data_q;
  logic              res_valid_q;
  logic [RATE_W-1:0] car_rate_q;
  logic [RATE_W-1:0] code_rate_q;

  always_ff @(posedge clk) begin
    smp_data_q <= smp_data;
    smp_valid_q <= smp_valid;
    smp_epoch_q <= smp_epoch;
    cfg_load_q <= cfg_load;
    res_data_q <= res_data;
    res_valid_q <= res_valid;
    car_rate_q <= car_rate;
    code_rate_q <= code_rate;
  end

  assign load_epoch = smp_epoch_q && cfg_load_q;

  // Carrier and residual
  logic [4:0] angle;

  olc_carrier_nco u_carrier (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (load_epoch),
    .load_phase (pending_car_phase),
    .rate       (car_rate_q),
    .residual   (res_data_q),
    .angle      (angle)
  );

  // Code
  logic chip_early;

  olc_code_gen u_code (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load       (load_epoch),
    .epoch      (smp_epoch_q),
    .load_phase (pending_code_phase),
    .load_g1    (pending_g1_state),
    .load_g2    (pending_g2_state),
    .load_index (pending_chip_index),
    .g1_init    (working_g1_init),
    .g2_init    (working_g2_init),
    .g1_taps    (working_g1_taps),
    .g2_taps    (working_g2_taps),
    .code_last  (working_code_last),
    .rate       (code_rate_q),
    .chip       (chip_early),
    .code_phase (code_phase)
  );

  // Rotate the sample that meets the angle
  logic [7:0] smp_data_d2;

  always_ff @(posedge clk) begin
    smp_data_d2 <= smp_data_q;
  end

  olc_rotator u_rotator (
    .clk       (clk),
    .angle     (angle),
    .sample_i  (smp_data_d2[7:4]),
    .sample_q  (smp_data_d2[3:0]),
    .rotated_i (rotated_i),
    .rotated_q (rotated_q)
  );

  // Delay the strobes three cycles and the chip two, to meet the rotator
  logic [2:0] valid_line;
  logic [2:0] epoch_line;
  logic [2:0] load_line;
  logic [2:0] invalid_line;
  logic [1:0] chip_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= 3'd0;
      epoch_line <= 3'd0;
      load_line <= 3'd0;
      invalid_line <= 3'd0;
    end else begin
      valid_line <= {valid_line[1:0], smp_valid_q};
      epoch_line <= {epoch_line[1:0], smp_epoch_q};
      load_line <= {load_line[1:0], load_epoch};
      invalid_line <= {invalid_line[1:0], !res_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    chip_line <= {chip_line[0], chip_early};
  end

  assign rotated_valid = valid_line[2];
  assign epoch = epoch_line[2];
  assign load = load_line[2];
  assign res_invalid = invalid_line[2];
  assign chip = chip_line[1];

  // Count accepted epochs. The count matches the top's epoch count because
  // both are cleared by the same rst_n and the top passes no strobe to this
  // port until it has left reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_number <= 16'd0;
    end else if (smp_epoch_q) begin
      epoch_number <= epoch_number + 16'd1;
    end
  end

endmodule
