// Channel register block, ring side
module olc_chan_regs
  import olc_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic [1:0]  chan_id,

  // node side
  input  logic [7:0]  reg_addr,
  output logic [31:0] reg_rdata,
  input  logic        reg_write,
  input  logic [31:0] reg_wdata,
  input  logic        snoop_write,
  input  logic [2:0]  snoop_node,
  input  logic [7:0]  snoop_addr,
  input  logic [31:0] snoop_wdata,

  // status copy from the clk side
  input  logic        status_running,
  input  logic        status_stage_missed,
  input  logic        status_res_invalid_seen,
  input  logic [15:0] status_overruns,
  input  logic [15:0] status_records,

  // configuration crossing
  input  logic        cfg_busy,
  output logic        commit,
  output logic        shadow_enable,
  output logic [10:0] hold_slot_len,
  output logic [31:0] hold_car_phase,
  output logic [31:0] hold_code_phase,
  output logic [9:0]  hold_g1_state,
  output logic [9:0]  hold_g2_state,
  output logic [9:0]  hold_g1_init,
  output logic [9:0]  hold_g2_init,
  output logic [9:0]  hold_g1_taps,
  output logic [9:0]  hold_g2_taps,
  output logic [9:0]  hold_code_len,
  output logic [9:0]  hold_chip_index
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_SLOT_LEN = 8'h02;
  localparam logic [7:0] ADDR_CAR_PHASE = 8'h03;
  localparam logic [7:0] ADDR_CODE_PHASE = 8'h04;
  localparam logic [7:0] ADDR_G1_STATE = 8'h05;
  localparam logic [7:0] ADDR_G2_STATE = 8'h06;
  localparam logic [7:0] ADDR_G1_INIT = 8'h07;
  localparam logic [7:0] ADDR_G2_INIT = 8'h08;
  localparam logic [7:0] ADDR_G1_TAPS = 8'h09;
  localparam logic [7:0] ADDR_G2_TAPS = 8'h0A;
  localparam logic [7:0] ADDR_CODE_LEN = 8'h0B;
  localparam logic [7:0] ADDR_CHIP_INDEX = 8'h0C;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_RECORDS = 8'h11;
  localparam logic [7:0] ADDR_COMMIT = 8'h04;

  // Clamp the written lengths
  logic [10:0] slot_len_written;
  logic [9:0]  code_len_written;

  always_comb begin
    slot_len_written = reg_wdata[10:0];
    if (reg_wdata[10:0] == 11'd0) begin
      slot_len_written = 11'd1;
    end else if (reg_wdata[10:0] > 11'd1024) begin
      slot_len_written = 11'd1024;
    end
  end

  assign code_len_written = (reg_wdata[9:0] == 10'd0) ? 10'd1 : reg_wdata[9:0];

  // Shadows: one gated bank per register, opened for its write or for reset
  logic [12:1] shadow_open;
  logic [12:1] shadow_clk;

  for (genvar k = 1; k <= 12; k++) begin : g_shadow_gate
    assign shadow_open[k] = (reg_write && (reg_addr == 8'(k))) || !ring_rst_n;

    olc_clock_gate u_gate (
      .clk       (ring_clk),
      .enable    (shadow_open[k]),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk[k])
    );
  end

  logic [10:0] shadow_slot_len;
  logic [31:0] shadow_car_phase;
  logic [31:0] shadow_code_phase;
  logic [9:0]  shadow_g1_state;
  logic [9:0]  shadow_g2_state;
  logic [9:0]  shadow_g1_init;
  logic [9:0]  shadow_g2_init;
  logic [9:0]  shadow_g1_taps;
  logic [9:0]  shadow_g2_taps;
  logic [9:0]  shadow_code_len;
  logic [9:0]  shadow_chip_index;

  always_ff @(posedge shadow_clk[ADDR_CTRL]) begin
    if (!ring_rst_n) begin
      shadow_enable <= 1'b0;
    end else begin
      shadow_enable <= reg_wdata[0];
    end
  end

  always_ff @(posedge shadow_clk[ADDR_SLOT_LEN]) begin
    if (!ring_rst_n) begin
      shadow_slot_len <= 11'd1;
    end else begin
      shadow_slot_len <= slot_len_written;
    end
  end

  always_ff @(posedge shadow_clk[ADDR_CAR_PHASE]) begin
    if (!ring_rst_n) begin
      shadow_car_phase <= 32'd0;
    end else begin
      shadow_car_phase <= reg_wdata;
    end
  end

  always_ff @(posedge shadow_clk[ADDR_CODE_PHASE]) begin
    if (!ring_rst_n) begin
      shadow_code_phase <= 32'd0;
    end else begin
      shadow_code_phase <= reg_wdata;
    end
  end

  always_ff @(posedge shadow_clk[ADDR_G1_STATE]) begin
    if (!ring_rst_n) begin
      shadow_g1_state <= 10'd0;
    end else begin
      shadow_g1_state <= reg_wdata[9:0];
    end
  end

  always_ff @(posedge shadow_clk[ADDR_G2_STATE]) begin
    if (!ring_rst_n) begin
      shadow_g2_state <= 10'd0;
    end else begin
      shadow_g2_state <= reg_wdata[9:0];
    end
  end

  always_ff @(posedge shadow_clk[ADDR_G1_INIT]) begin
    if (!ring_rst_n) begin
      shadow_g1_init <= 10'd0;
    end else begin
      shadow_g1_init <= reg_wdata[9:0];
    end
  end

  always_ff @(posedge shadow_clk[ADDR_G2_INIT]) begin
    if (!ring_rst_n) begin
      shadow_g2_init <= 10'd0;
    end else begin
      shadow_g2_init <= reg_wdata[9:0];
    end
  end

  always_ff @(posedge shadow_clk[ADDR_G1_TAPS]) begin
    if (!ring_rst_n) begin
      shadow_g1_taps <= 10'd0;
    end else begin
      shadow_g1_taps <= reg_wdata[9:0];
    end
  end

  always_ff @(posedge shadow_clk[ADDR_G2_TAPS]) begin
    if (!ring_rst_n) begin
      shadow_g2_taps <= 10'd0;
    end else begin
      shadow_g2_taps <= reg_wdata[9:0];
    end
  end

  always_ff @(posedge shadow_clk[ADDR_CODE_LEN]) begin
    if (!ring_rst_n) begin
      shadow_code_len <= 10'd1;
    end else begin
      shadow_code_len <= code_len_written;
    end
  end

  always_ff @(posedge shadow_clk[ADDR_CHIP_INDEX]) begin
    if (!ring_rst_n) begin
      shadow_chip_index <= 10'd0;
    end else begin
      shadow_chip_index <= reg_wdata[9:0];
    end
  end

  // Commit: a complete write to COMMIT, addressed to the top node (node 0)
  // or broadcast (node 7), that names this channel. A broadcast COMMIT also
  // writes CODE_PHASE at the same edge as the hold below, so the hold keeps
  // the CODE_PHASE from before the frame.
  logic [3:0] commit_mask;
  assign commit_mask = snoop_wdata[31:28];
  assign commit = snoop_write && ((snoop_node == 3'd0) || (snoop_node == 3'd7))
                  && (snoop_addr == ADDR_COMMIT) && commit_mask[chan_id];

  // Copy the shadows into the hold. The crossing takes the same commit only
  // when it is idle, so the hold changes exactly when a transfer starts.
  logic hold_clk;

  olc_clock_gate u_hold_gate (
    .clk       (ring_clk),
    .enable    (commit && !cfg_busy),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_slot_len <= shadow_slot_len;
    hold_car_phase <= shadow_car_phase;
    hold_code_phase <= shadow_code_phase;
    hold_g1_state <= shadow_g1_state;
    hold_g2_state <= shadow_g2_state;
    hold_g1_init <= shadow_g1_init;
    hold_g2_init <= shadow_g2_init;
    hold_g1_taps <= shadow_g1_taps;
    hold_g2_taps <= shadow_g2_taps;
    hold_code_len <= shadow_code_len;
    hold_chip_index <= shadow_chip_index;
  end

  // Read mux
  always_comb begin
    case (reg_addr)
      ADDR_ID: reg_rdata = {22'd0, chan_id, 8'(LAGS)};
      ADDR_CTRL: reg_rdata = {31'd0, shadow_enable};
      ADDR_SLOT_LEN: reg_rdata = {21'd0, shadow_slot_len};
      ADDR_CAR_PHASE: reg_rdata = shadow_car_phase;
      ADDR_CODE_PHASE: reg_rdata = shadow_code_phase;
      ADDR_G1_STATE: reg_rdata = {22'd0, shadow_g1_state};
      ADDR_G2_STATE: reg_rdata = {22'd0, shadow_g2_state};
      ADDR_G1_INIT: reg_rdata = {22'd0, shadow_g1_init};
      ADDR_G2_INIT: reg_rdata = {22'd0, shadow_g2_init};
      ADDR_G1_TAPS: reg_rdata = {22'd0, shadow_g1_taps};
      ADDR_G2_TAPS: reg_rdata = {22'd0, shadow_g2_taps};
      ADDR_CODE_LEN: reg_rdata = {22'd0, shadow_code_len};
      ADDR_CHIP_INDEX: reg_rdata = {22'd0, shadow_chip_index};
      ADDR_STATUS: reg_rdata = {status_overruns, 13'd0, status_res_invalid_seen, status_stage_missed, status_running};
      ADDR_RECORDS: reg_rdata = {16'd0, status_records};
      default: reg_rdata = 32'd0;
    endcase
  end

endmodule
