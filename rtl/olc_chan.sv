// Katahdin-OLC reflected channel
module olc_chan
  import olc_pkg::*;
(
  // clock, reset, test
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [CHAN_SCAN_CHAINS-1:0] scan_in,
  output logic [CHAN_SCAN_CHAINS-1:0] scan_out,
  input  logic [1:0]                  chan_id,

  // samples and configuration strobes
  input  logic [7:0]                  smp_data,
  input  logic                        smp_valid,
  input  logic                        smp_epoch,
  input  logic                        cfg_stage,
  input  logic                        cfg_load,

  // replayed residual and model rates
  input  logic [23:0]                 res_data,
  input  logic                        res_valid,
  input  logic [RATE_W-1:0]           car_rate,
  input  logic [RATE_W-1:0]           code_rate,

  // record stream
  output logic [63:0]                 rd_data,
  output logic                        rd_valid,
  output logic                        rd_last,
  input  logic                        rd_credit,

  // register ring
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic [7:0]                  ring_in_data,
  input  logic                        ring_in_frame,
  output logic [7:0]                  ring_out_data,
  output logic                        ring_out_frame
);

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Register the resets at the partition edge
  // The top feeds its synchronizer outputs here, so these flops are the
  // distribution stage and the partition leaves reset with the top's logic.
  logic rst_n_q;
  logic ring_rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_n_q <= ring_rst_n;
  end

  // Register the inputs that are not on the sample path
  logic       cfg_stage_q;
  logic       rd_credit_q;
  logic [7:0] ring_in_data_q;
  logic       ring_in_frame_q;

  always_ff @(posedge clk) begin
    cfg_stage_q <= cfg_stage;
    rd_credit_q <= rd_credit;
  end

  always_ff @(posedge ring_clk) begin
    ring_in_data_q <= ring_in_data;
    ring_in_frame_q <= ring_in_frame;
  end

  // Ring node at address chan_id + 1, two cycles together with the input register
  logic [2:0]  node_addr;
  logic [7:0]  reg_addr;
  logic [31:0] reg_rdata;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic        snoop_write;
  logic [2:0]  snoop_node;
  logic [7:0]  snoop_addr;
  logic [31:0] snoop_wdata;
  assign node_addr = {1'b0, chan_id} + 3'd1;

  olc_ring_node u_node (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n_q),
    .node_addr   (node_addr),
    .in_data     (ring_in_data_q),
    .in_frame    (ring_in_frame_q),
    .out_data    (ring_out_data),
    .out_frame   (ring_out_frame),
    .reg_addr    (reg_addr),
    .reg_rdata   (reg_rdata),
    .reg_write   (reg_write),
    .reg_wdata   (reg_wdata),
    .snoop_write (snoop_write),
    .snoop_node  (snoop_node),
    .snoop_addr  (snoop_addr),
    .snoop_wdata (snoop_wdata)
  );

  // Registers, shadows and hold
  logic        status_running;
  logic        status_stage_missed;
  logic        status_res_invalid_seen;
  logic [15:0] status_overruns;
  logic [15:0] status_records;
  logic        cfg_busy;
  logic        commit;
  logic        shadow_enable;
  logic [10:0] hold_slot_len;
  logic [31:0] hold_car_phase;
  logic [31:0] hold_code_phase;
  logic [9:0]  hold_g1_state;
  logic [9:0]  hold_g2_state;
  logic [9:0]  hold_g1_init;
  logic [9:0]  hold_g2_init;
  logic [9:0]  hold_g1_taps;
  logic [9:0]  hold_g2_taps;
  logic [9:0]  hold_code_len;
  logic [9:0]  hold_chip_index;

  olc_chan_regs u_regs (
    .ring_clk                (ring_clk),
    .ring_rst_n              (ring_rst_n_q),
    .scan_en                 (scan_en),
    .chan_id                 (chan_id),
    .reg_addr                (reg_addr),
    .reg_rdata               (reg_rdata),
    .reg_write               (reg_write),
    .reg_wdata               (reg_wdata),
    .snoop_write             (snoop_write),
    .snoop_node              (snoop_node),
    .snoop_addr              (snoop_addr),
    .snoop_wdata             (snoop_wdata),
    .status_running          (status_running),
    .status_stage_missed     (status_stage_missed),
    .status_res_invalid_seen (status_res_invalid_seen),
    .status_overruns         (status_overruns),
    .status_records          (status_records),
    .cfg_busy                (cfg_busy),
    .commit                  (commit),
    .shadow_enable           (shadow_enable),
    .hold_slot_len           (hold_slot_len),
    .hold_car_phase          (hold_car_phase),
    .hold_code_phase         (hold_code_phase),
    .hold_g1_state           (hold_g1_state),
    .hold_g2_state           (hold_g2_state),
    .hold_g1_init            (hold_g1_init),
    .hold_g2_init            (hold_g2_init),
    .hold_g1_taps            (hold_g1_taps),
    .hold_g2_taps            (hold_g2_taps),
    .hold_code_len           (hold_code_len),
    .hold_chip_index         (hold_chip_index)
  );

  // Configuration crossing. It carries the enable bit itself, and its
  // handshake keeps the wide hold above stable until the clk side has taken
  // it, so that hold and the staged set can sit in gated banks.
  logic cfg_arrived;
  logic arrived_enable;

  olc_xfer #(.WIDTH(1)) u_cfg_xfer (
    .src_clk   (ring_clk),
    .src_rst_n (ring_rst_n_q),
    .dst_clk   (clk),
    .dst_rst_n (rst_n_q),
    .src_load  (commit),
    .src_data  (shadow_enable),
    .src_busy  (cfg_busy),
    .dst_valid (cfg_arrived),
    .dst_data  (arrived_enable)
  );

  // Staged, pending and working sets
  logic        load_epoch;
  logic        stage_missed;
  logic [31:0] pending_car_phase;
  logic [31:0] pending_code_phase;
  logic [9:0]  pending_g1_state;
  logic [9:0]  pending_g2_state;
  logic [9:0]  pending_chip_index;
  logic        working_enable;
  logic [10:0] working_slot_len;
  logic [9:0]  working_g1_init;
  logic [9:0]  working_g2_init;
  logic [9:0]  working_g1_taps;
  logic [9:0]  working_g2_taps;
  logic [9:0]  working_code_last;

  olc_chan_cfg u_cfg (
    .clk                (clk),
    .rst_n              (rst_n_q),
    .scan_en            (scan_en),
    .arrived            (cfg_arrived),
    .arrived_enable     (arrived_enable),
    .hold_slot_len      (hold_slot_len),
    .hold_car_phase     (hold_car_phase),
    .hold_code_phase    (hold_code_phase),
    .hold_g1_state      (hold_g1_state),
    .hold_g2_state      (hold_g2_state),
    .hold_g1_init       (hold_g1_init),
    .hold_g2_init       (hold_g2_init),
    .hold_g1_taps       (hold_g1_taps),
    .hold_g2_taps       (hold_g2_taps),
    .hold_code_len      (hold_code_len),
    .hold_chip_index    (hold_chip_index),
    .stage              (cfg_stage_q),
    .load_epoch         (load_epoch),
    .stage_missed       (stage_missed),
    .pending_car_phase  (pending_car_phase),
    .pending_code_phase (pending_code_phase),
    .pending_g1_state   (pending_g1_state),
    .pending_g2_state   (pending_g2_state),
    .pending_chip_index (pending_chip_index),
    .working_enable     (working_enable),
    .working_slot_len   (working_slot_len),
    .working_g1_init    (working_g1_init),
    .working_g2_init    (working_g2_init),
    .working_g1_taps    (working_g1_taps),
    .working_g2_taps    (working_g2_taps),
    .working_code_last  (working_code_last)
  );

  // Front end: input registers, NCOs, rotator and code
  logic [4:0]  rotated_i;
  logic [4:0]  rotated_q;
  logic        rotated_valid;
  logic        chip;
  logic        epoch;
  logic        load;
  logic        res_invalid;
  logic [15:0] epoch_number;
  logic [15:0] code_phase;

  olc_frontend u_frontend (
    .clk                (clk),
    .rst_n              (rst_n_q),
    .scan_en            (scan_en),
    .smp_data           (smp_data),
    .smp_valid          (smp_valid),
    .smp_epoch          (smp_epoch),
    .cfg_load           (cfg_load),
    .res_data           (res_data),
    .res_valid          (res_valid),
    .car_rate           (car_rate),
    .code_rate          (code_rate),
    .load_epoch         (load_epoch),
    .pending_car_phase  (pending_car_phase),
    .pending_code_phase (pending_code_phase),
    .pending_g1_state   (pending_g1_state),
    .pending_g2_state   (pending_g2_state),
    .pending_chip_index (pending_chip_index),
    .working_g1_init    (working_g1_init),
    .working_g2_init    (working_g2_init),
    .working_g1_taps    (working_g1_taps),
    .working_g2_taps    (working_g2_taps),
    .working_code_last  (working_code_last),
    .rotated_i          (rotated_i),
    .rotated_q          (rotated_q),
    .rotated_valid      (rotated_valid),
    .chip               (chip),
    .epoch              (epoch),
    .load               (load),
    .res_invalid        (res_invalid),
    .epoch_number       (epoch_number),
    .code_phase         (code_phase)
  );

  // Lags, dump, lag memories and records
  logic running;
  logic [15:0] overruns;
  logic [15:0] records;
  logic res_invalid_seen;

  olc_backend u_backend (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .chan_id          (chan_id),
    .smp_i            (rotated_i),
    .smp_q            (rotated_q),
    .smp_valid        (rotated_valid),
    .chip             (chip),
    .epoch            (epoch),
    .load             (load),
    .load_enable      (working_enable),
    .load_slot_len    (working_slot_len),
    .epoch_number     (epoch_number),
    .code_phase       (code_phase),
    .res_invalid      (res_invalid),
    .rd_data          (rd_data),
    .rd_valid         (rd_valid),
    .rd_last          (rd_last),
    .rd_credit        (rd_credit_q),
    .running          (running),
    .overruns         (overruns),
    .records          (records),
    .res_invalid_seen (res_invalid_seen)
  );

  // Status crossing, loaded whenever it is idle
  olc_xfer #(.WIDTH(35)) u_status_xfer (
    .src_clk   (clk),
    .src_rst_n (rst_n_q),
    .dst_clk   (ring_clk),
    .dst_rst_n (ring_rst_n_q),
    .src_load  (1'b1),
    .src_data  ({overruns, records, res_invalid_seen, stage_missed, running}),
    .src_busy  (),
    .dst_valid (),
    .dst_data  ({status_overruns, status_records, status_res_invalid_seen, status_stage_missed, status_running})
  );

endmodule
