// Channel configuration, clk side
module olc_chan_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // arrival from the ring side
  input  logic        arrived,
  input  logic        arrived_enable,
  input  logic [10:0] hold_slot_len,
  input  logic [31:0] hold_car_phase,
  input  logic [31:0] hold_code_phase,
  input  logic [9:0]  hold_g1_state,
  input  logic [9:0]  hold_g2_state,
  input  logic [9:0]  hold_g1_init,
  input  logic [9:0]  hold_g2_init,
  input  logic [9:0]  hold_g1_taps,
  input  logic [9:0]  hold_g2_taps,
  input  logic [9:0]  hold_code_len,
  input  logic [9:0]  hold_chip_index,

  // strobes from the top
  input  logic        stage,
  input  logic        load_epoch,
  output logic        stage_missed,

  // pending set, loaded into the NCOs at a load epoch
  output logic [31:0] pending_car_phase,
  output logic [31:0] pending_code_phase,
  output logic [9:0]  pending_g1_state,
  output logic [9:0]  pending_g2_state,
  output logic [9:0]  pending_chip_index,

  // working set
  output logic        working_enable,
  output logic [10:0] working_slot_len,
  output logic [9:0]  working_g1_init,
  output logic [9:0]  working_g2_init,
  output logic [9:0]  working_g1_taps,
  output logic [9:0]  working_g2_taps,
  output logic [9:0]  working_code_last
);

  // Staged set: taken from the ring-side hold in the cycle after the crossing
  // reports it, while that hold is still kept stable by the handshake.
  logic        staged_clk;
  logic        staged_new;
  logic [10:0] staged_slot_len;
  logic [31:0] staged_car_phase;
  logic [31:0] staged_code_phase;
  logic [9:0]  staged_g1_state;
  logic [9:0]  staged_g2_state;
  logic [9:0]  staged_g1_init;
  logic [9:0]  staged_g2_init;
  logic [9:0]  staged_g1_taps;
  logic [9:0]  staged_g2_taps;
  logic [9:0]  staged_code_len;
  logic [9:0]  staged_chip_index;

  olc_clock_gate u_staged_gate (
    .clk       (clk),
    .enable    (arrived),
    .scan_en   (scan_en),
    .gated_clk (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_slot_len <= hold_slot_len;
    staged_car_phase <= hold_car_phase;
    staged_code_phase <= hold_code_phase;
    staged_g1_state <= hold_g1_state;
    staged_g2_state <= hold_g2_state;
    staged_g1_init <= hold_g1_init;
    staged_g2_init <= hold_g2_init;
    staged_g1_taps <= hold_g1_taps;
    staged_g2_taps <= hold_g2_taps;
    staged_code_len <= hold_code_len;
    staged_chip_index <= hold_chip_index;
  end

  // Stage or flag a missed stage
  logic stage_take;
  assign stage_take = stage && staged_new;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_new <= 1'b0;
      stage_missed <= 1'b0;
    end else begin
      staged_new <= arrived || (staged_new && !stage);
      stage_missed <= stage_missed || (stage && !staged_new);
    end
  end

  // Pending set
  logic        pending_clk;
  logic        pending_enable;
  logic [10:0] pending_slot_len;
  logic [9:0]  pending_g1_init;
  logic [9:0]  pending_g2_init;
  logic [9:0]  pending_g1_taps;
  logic [9:0]  pending_g2_taps;
  logic [9:0]  pending_code_len;

  olc_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (stage_take || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (!rst_n) begin
      pending_enable <= 1'b0;
      pending_slot_len <= 11'd1;
      pending_car_phase <= 32'd0;
      pending_code_phase <= 32'd0;
      pending_g1_state <= 10'd0;
      pending_g2_state <= 10'd0;
      pending_g1_init <= 10'd0;
      pending_g2_init <= 10'd0;
      pending_g1_taps <= 10'd0;
      pending_g2_taps <= 10'd0;
      pending_code_len <= 10'd1;
      pending_chip_index <= 10'd0;
    end else begin
      pending_enable <= arrived_enable;
      pending_slot_len <= staged_slot_len;
      pending_car_phase <= staged_car_phase;
      pending_code_phase <= staged_code_phase;
      pending_g1_state <= staged_g1_state;
      pending_g2_state <= staged_g2_state;
      pending_g1_init <= staged_g1_init;
      pending_g2_init <= staged_g2_init;
      pending_g1_taps <= staged_g1_taps;
      pending_g2_taps <= staged_g2_taps;
      pending_code_len <= staged_code_len;
      pending_chip_index <= staged_chip_index;
    end
  end

  // Working set, loaded with the epoch's own sample
  logic working_clk;

  olc_clock_gate u_working_gate (
    .clk       (clk),
    .enable    (load_epoch || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (working_clk)
  );

  always_ff @(posedge working_clk) begin
    if (!rst_n) begin
      working_enable <= 1'b0;
      working_slot_len <= 11'd1;
      working_g1_init <= 10'd0;
      working_g2_init <= 10'd0;
      working_g1_taps <= 10'd0;
      working_g2_taps <= 10'd0;
      working_code_last <= 10'd0;
    end else begin
      working_enable <= pending_enable;
      working_slot_len <= pending_slot_len;
      working_g1_init <= pending_g1_init;
      working_g2_init <= pending_g2_init;
      working_g1_taps <= pending_g1_taps;
      working_g2_taps <= pending_g2_taps;
      working_code_last <= pending_code_len - 10'd1;
    end
  end

endmodule
