// Katahdin-OLC top level
module olc_top
  import olc_pkg::*;
(
  // clock, reset, test
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // front end
  input  logic [7:0]             smp_data,
  input  logic                   smp_valid,
  input  logic                   smp_epoch,

  // tracking residuals
  input  logic [23:0]            res0_data,
  input  logic                   res0_valid,
  input  logic [23:0]            res1_data,
  input  logic                   res1_valid,
  input  logic [23:0]            res2_data,
  input  logic                   res2_valid,
  input  logic [23:0]            res3_data,
  input  logic                   res3_valid,

  // DMA readout
  output logic [63:0]            rdo_data,
  output logic                   rdo_valid,
  input  logic                   rdo_ready,

  // register ring
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic [7:0]             ring_in_data,
  input  logic                   ring_in_frame,
  output logic [7:0]             ring_out_data,
  output logic                   ring_out_frame
);

  // Synchronize and distribute the resets
  // The top registers each synchronizer output once and every partition
  // registers it at its own edge, so all leave reset at the third edge after
  // the pin rises.
  logic rst_n_sync;
  logic rst_n_q;
  logic ring_rst_n_sync;
  logic ring_rst_n_q;

  olc_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_n_sync)
  );

  olc_reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_rst_n_sync)
  );

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n_sync;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_n_q <= ring_rst_n_sync;
  end

  // Capture the west-edge inputs
  logic [7:0]            cap_smp_data;
  logic                  cap_smp_valid;
  logic                  cap_smp_epoch;
  logic [3:0][RES_W-1:0] cap_res_data;
  logic [3:0]            cap_res_valid;

  olc_capture u_capture (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .smp_epoch     (smp_epoch),
    .res_data      ({res3_data, res2_data, res1_data, res0_data}),
    .res_valid     ({res3_valid, res2_valid, res1_valid, res0_valid}),
    .cap_smp_data  (cap_smp_data),
    .cap_smp_valid (cap_smp_valid),
    .cap_smp_epoch (cap_smp_epoch),
    .cap_res_data  (cap_res_data),
    .cap_res_valid (cap_res_valid)
  );

  // Filter the epoch strobes
  logic        accept;
  logic [31:0] epoch_count;
  logic [15:0] ignored_count;
  logic        interval_long;

  olc_epoch_filter u_epoch_filter (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .strobe        (cap_smp_epoch),
    .accept        (accept),
    .epoch_count   (epoch_count),
    .ignored_count (ignored_count),
    .interval_long (interval_long)
  );

  // Register node, address 0, behind the north input register
  logic [7:0]      ring_in_data_q;
  logic            ring_in_frame_q;
  logic [4:0][7:0] ring_data;
  logic [4:0]      ring_frame;
  logic [7:0]      reg_addr;
  logic [31:0]     reg_rdata;
  logic            reg_write;
  logic [31:0]     reg_wdata;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_q) begin
      ring_in_data_q <= 8'd0;
      ring_in_frame_q <= 1'b0;
    end else begin
      ring_in_data_q <= ring_in_data;
      ring_in_frame_q <= ring_in_frame;
    end
  end

  olc_ring_node u_ring_node (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n_q),
    .node_addr   (3'd0),
    .in_data     (ring_in_data_q),
    .in_frame    (ring_in_frame_q),
    .out_data    (ring_data[0]),
    .out_frame   (ring_frame[0]),
    .reg_addr    (reg_addr),
    .reg_rdata   (reg_rdata),
    .reg_write   (reg_write),
    .reg_wdata   (reg_wdata),
    .snoop_write (),
    .snoop_node  (),
    .snoop_addr  (),
    .snoop_wdata ()
  );

  assign ring_out_data = ring_data[4];
  assign ring_out_frame = ring_frame[4];

  // Shadows, commit hold and status registers
  logic [4:0]       status_flags;
  logic [3:0]       status_filled;
  logic [31:0]      status_epoch_count;
  logic [15:0]      status_ignored_count;
  logic             commit_load;
  logic [31:0]      commit_word;
  logic             commit_busy;
  logic             commit_drop;
  logic             drop_busy;
  logic [3:0][67:0] hold_car_r;
  logic [3:0][36:0] hold_car_d;
  logic [3:0][12:0] hold_car_a;
  logic [3:0][67:0] hold_code_r;
  logic [3:0][36:0] hold_code_d;
  logic [3:0][12:0] hold_code_a;
  logic [3:0][8:0]  hold_delay;

  olc_top_regs u_regs (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n_q),
    .scan_en       (scan_en),
    .reg_addr      (reg_addr),
    .reg_rdata     (reg_rdata),
    .reg_write     (reg_write),
    .reg_wdata     (reg_wdata),
    .status_flags  (status_flags),
    .status_filled (status_filled),
    .epoch_count   (status_epoch_count),
    .ignored_count (status_ignored_count),
    .commit_load   (commit_load),
    .commit_word   (commit_word),
    .commit_busy   (commit_busy),
    .commit_drop   (commit_drop),
    .drop_busy     (drop_busy),
    .hold_car_r    (hold_car_r),
    .hold_car_d    (hold_car_d),
    .hold_car_a    (hold_car_a),
    .hold_code_r   (hold_code_r),
    .hold_code_d   (hold_code_d),
    .hold_code_a   (hold_code_a),
    .hold_delay    (hold_delay)
  );

  // Cross commits and drops to the clk domain
  logic        commit_valid;
  logic [31:0] commit_word_clk;
  logic        drop_valid;

  olc_xfer #(.WIDTH(32)) u_commit_xfer (
    .src_clk   (ring_clk),
    .src_rst_n (ring_rst_n_q),
    .dst_clk   (clk),
    .dst_rst_n (rst_n_q),
    .src_load  (commit_load),
    .src_data  (commit_word),
    .src_busy  (commit_busy),
    .dst_valid (commit_valid),
    .dst_data  (commit_word_clk)
  );

  olc_xfer #(.WIDTH(1)) u_drop_xfer (
    .src_clk   (ring_clk),
    .src_rst_n (ring_rst_n_q),
    .dst_clk   (clk),
    .dst_rst_n (rst_n_q),
    .src_load  (commit_drop),
    .src_data  (1'b1),
    .src_busy  (drop_busy),
    .dst_valid (drop_valid),
    .dst_data  ()
  );

  // Decide commits and loads
  logic [3:0] load;
  logic [3:0] stage;
  logic       pending;
  logic       late;
  logic       replaced;
  logic       dropped;

  olc_commit u_commit (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .accept       (accept),
    .epoch_count  (epoch_count[27:0]),
    .commit_valid (commit_valid),
    .commit_word  (commit_word_clk),
    .drop_valid   (drop_valid),
    .load         (load),
    .stage        (stage),
    .pending      (pending),
    .late         (late),
    .replaced     (replaced),
    .dropped      (dropped)
  );

  // Carry samples and strobes along the strip
  logic [7:0] pipe_smp_data;
  logic       pipe_smp_valid;
  logic       pipe_epoch;
  logic [3:0] pipe_load;
  logic [3:0] pipe_stage;
  logic [3:0] load_q;
  logic [3:0] stage_q;

  olc_sample_pipe u_sample_pipe (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .smp_data      (cap_smp_data),
    .smp_valid     (cap_smp_valid),
    .epoch         (accept),
    .load          (load),
    .stage         (stage),
    .load_q        (load_q),
    .stage_q       (stage_q),
    .out_smp_data  (pipe_smp_data),
    .out_smp_valid (pipe_smp_valid),
    .out_epoch     (pipe_epoch),
    .out_load      (pipe_load),
    .out_stage     (pipe_stage)
  );

  // Cross the status to the ring domain whenever idle
  logic [3:0] res_valid;

  olc_xfer #(.WIDTH(57)) u_status_xfer (
    .src_clk   (clk),
    .src_rst_n (rst_n_q),
    .dst_clk   (ring_clk),
    .dst_rst_n (ring_rst_n_q),
    .src_load  (1'b1),
    .src_data  ({res_valid, interval_long, dropped, replaced, late, pending, epoch_count, ignored_count}),
    .src_busy  (),
    .dst_valid (),
    .dst_data  ({status_filled, status_flags, status_epoch_count, status_ignored_count})
  );

  // Residual histories
  logic [3:0][RES_W-1:0] res_data;

  olc_history u_history0 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .cap_data   (cap_res_data[0]),
    .cap_valid  (cap_res_valid[0]),
    .hold_delay (hold_delay[0]),
    .stage      (stage_q[0]),
    .load       (load_q[0]),
    .res_data   (res_data[0]),
    .res_valid  (res_valid[0])
  );

  olc_history u_history1 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .cap_data   (cap_res_data[1]),
    .cap_valid  (cap_res_valid[1]),
    .hold_delay (hold_delay[1]),
    .stage      (stage_q[1]),
    .load       (load_q[1]),
    .res_data   (res_data[1]),
    .res_valid  (res_valid[1])
  );

  olc_history u_history2 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .cap_data   (cap_res_data[2]),
    .cap_valid  (cap_res_valid[2]),
    .hold_delay (hold_delay[2]),
    .stage      (stage_q[2]),
    .load       (load_q[2]),
    .res_data   (res_data[2]),
    .res_valid  (res_valid[2])
  );

  olc_history u_history3 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .cap_data   (cap_res_data[3]),
    .cap_valid  (cap_res_valid[3]),
    .hold_delay (hold_delay[3]),
    .stage      (stage_q[3]),
    .load       (load_q[3]),
    .res_data   (res_data[3]),
    .res_valid  (res_valid[3])
  );

  // Open-loop models
  logic [3:0][RATE_W-1:0] car_rate;
  logic [3:0][RATE_W-1:0] code_rate;

  olc_model_chan u_model0 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .hold_car_r  (hold_car_r[0]),
    .hold_car_d  (hold_car_d[0]),
    .hold_car_a  (hold_car_a[0]),
    .hold_code_r (hold_code_r[0]),
    .hold_code_d (hold_code_d[0]),
    .hold_code_a (hold_code_a[0]),
    .stage       (stage_q[0]),
    .load        (load_q[0]),
    .car_rate    (car_rate[0]),
    .code_rate   (code_rate[0])
  );

  olc_model_chan u_model1 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .hold_car_r  (hold_car_r[1]),
    .hold_car_d  (hold_car_d[1]),
    .hold_car_a  (hold_car_a[1]),
    .hold_code_r (hold_code_r[1]),
    .hold_code_d (hold_code_d[1]),
    .hold_code_a (hold_code_a[1]),
    .stage       (stage_q[1]),
    .load        (load_q[1]),
    .car_rate    (car_rate[1]),
    .code_rate   (code_rate[1])
  );

  olc_model_chan u_model2 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .hold_car_r  (hold_car_r[2]),
    .hold_car_d  (hold_car_d[2]),
    .hold_car_a  (hold_car_a[2]),
    .hold_code_r (hold_code_r[2]),
    .hold_code_d (hold_code_d[2]),
    .hold_code_a (hold_code_a[2]),
    .stage       (stage_q[2]),
    .load        (load_q[2]),
    .car_rate    (car_rate[2]),
    .code_rate   (code_rate[2])
  );

  olc_model_chan u_model3 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .hold_car_r  (hold_car_r[3]),
    .hold_car_d  (hold_car_d[3]),
    .hold_car_a  (hold_car_a[3]),
    .hold_code_r (hold_code_r[3]),
    .hold_code_d (hold_code_d[3]),
    .hold_code_a (hold_code_a[3]),
    .stage       (stage_q[3]),
    .load        (load_q[3]),
    .car_rate    (car_rate[3]),
    .code_rate   (code_rate[3])
  );

  // Strip stages beside each partition
  logic [3:0][7:0]  chan_smp_data;
  logic [3:0]       chan_smp_valid;
  logic [3:0]       chan_smp_epoch;
  logic [3:0]       chan_cfg_load;
  logic [3:0]       chan_cfg_stage;
  logic [3:0]       chan_rd_credit;
  logic [3:0][63:0] chan_rd_data;
  logic [3:0]       chan_rd_valid;
  logic [3:0]       chan_rd_last;
  logic [3:0]       credit;
  logic [3:0][63:0] link_data;
  logic [3:0]       link_valid;
  logic [3:0]       link_last;

  olc_strip_stage u_strip0 (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .smp_data       (pipe_smp_data),
    .smp_valid      (pipe_smp_valid),
    .epoch          (pipe_epoch),
    .load           (pipe_load[0]),
    .stage          (pipe_stage[0]),
    .chan_smp_data  (chan_smp_data[0]),
    .chan_smp_valid (chan_smp_valid[0]),
    .chan_smp_epoch (chan_smp_epoch[0]),
    .chan_cfg_load  (chan_cfg_load[0]),
    .chan_cfg_stage (chan_cfg_stage[0]),
    .chan_rd_credit (chan_rd_credit[0]),
    .chan_rd_data   (chan_rd_data[0]),
    .chan_rd_valid  (chan_rd_valid[0]),
    .chan_rd_last   (chan_rd_last[0]),
    .credit         (credit[0]),
    .rd_data        (link_data[0]),
    .rd_valid       (link_valid[0]),
    .rd_last        (link_last[0])
  );

  olc_strip_stage u_strip1 (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .smp_data       (pipe_smp_data),
    .smp_valid      (pipe_smp_valid),
    .epoch          (pipe_epoch),
    .load           (pipe_load[1]),
    .stage          (pipe_stage[1]),
    .chan_smp_data  (chan_smp_data[1]),
    .chan_smp_valid (chan_smp_valid[1]),
    .chan_smp_epoch (chan_smp_epoch[1]),
    .chan_cfg_load  (chan_cfg_load[1]),
    .chan_cfg_stage (chan_cfg_stage[1]),
    .chan_rd_credit (chan_rd_credit[1]),
    .chan_rd_data   (chan_rd_data[1]),
    .chan_rd_valid  (chan_rd_valid[1]),
    .chan_rd_last   (chan_rd_last[1]),
    .credit         (credit[1]),
    .rd_data        (link_data[1]),
    .rd_valid       (link_valid[1]),
    .rd_last        (link_last[1])
  );

  olc_strip_stage u_strip2 (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .smp_data       (pipe_smp_data),
    .smp_valid      (pipe_smp_valid),
    .epoch          (pipe_epoch),
    .load           (pipe_load[2]),
    .stage          (pipe_stage[2]),
    .chan_smp_data  (chan_smp_data[2]),
    .chan_smp_valid (chan_smp_valid[2]),
    .chan_smp_epoch (chan_smp_epoch[2]),
    .chan_cfg_load  (chan_cfg_load[2]),
    .chan_cfg_stage (chan_cfg_stage[2]),
    .chan_rd_credit (chan_rd_credit[2]),
    .chan_rd_data   (chan_rd_data[2]),
    .chan_rd_valid  (chan_rd_valid[2]),
    .chan_rd_last   (chan_rd_last[2]),
    .credit         (credit[2]),
    .rd_data        (link_data[2]),
    .rd_valid       (link_valid[2]),
    .rd_last        (link_last[2])
  );

  olc_strip_stage u_strip3 (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .smp_data       (pipe_smp_data),
    .smp_valid      (pipe_smp_valid),
    .epoch          (pipe_epoch),
    .load           (pipe_load[3]),
    .stage          (pipe_stage[3]),
    .chan_smp_data  (chan_smp_data[3]),
    .chan_smp_valid (chan_smp_valid[3]),
    .chan_smp_epoch (chan_smp_epoch[3]),
    .chan_cfg_load  (chan_cfg_load[3]),
    .chan_cfg_stage (chan_cfg_stage[3]),
    .chan_rd_credit (chan_rd_credit[3]),
    .chan_rd_data   (chan_rd_data[3]),
    .chan_rd_valid  (chan_rd_valid[3]),
    .chan_rd_last   (chan_rd_last[3]),
    .credit         (credit[3]),
    .rd_data        (link_data[3]),
    .rd_valid       (link_valid[3]),
    .rd_last        (link_last[3])
  );

  // Receive FIFOs at the east end
  logic [3:0]       pop;
  logic [3:0]       fifo_not_empty;
  logic [3:0][63:0] fifo_head_data;
  logic [3:0]       fifo_head_last;

  olc_rx_fifo u_rx_fifo0 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .write      (link_valid[0]),
    .write_data (link_data[0]),
    .write_last (link_last[0]),
    .pop        (pop[0]),
    .not_empty  (fifo_not_empty[0]),
    .head_data  (fifo_head_data[0]),
    .head_last  (fifo_head_last[0]),
    .credit     (credit[0])
  );

  olc_rx_fifo u_rx_fifo1 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .write      (link_valid[1]),
    .write_data (link_data[1]),
    .write_last (link_last[1]),
    .pop        (pop[1]),
    .not_empty  (fifo_not_empty[1]),
    .head_data  (fifo_head_data[1]),
    .head_last  (fifo_head_last[1]),
    .credit     (credit[1])
  );

  olc_rx_fifo u_rx_fifo2 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .write      (link_valid[2]),
    .write_data (link_data[2]),
    .write_last (link_last[2]),
    .pop        (pop[2]),
    .not_empty  (fifo_not_empty[2]),
    .head_data  (fifo_head_data[2]),
    .head_last  (fifo_head_last[2]),
    .credit     (credit[2])
  );

  olc_rx_fifo u_rx_fifo3 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .write      (link_valid[3]),
    .write_data (link_data[3]),
    .write_last (link_last[3]),
    .pop        (pop[3]),
    .not_empty  (fifo_not_empty[3]),
    .head_data  (fifo_head_data[3]),
    .head_last  (fifo_head_last[3]),
    .credit     (credit[3])
  );

  // Arbitrate whole records onto the readout
  logic        arb_valid;
  logic [63:0] arb_data;
  logic        arb_ready;

  olc_arbiter u_arbiter (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .not_empty (fifo_not_empty),
    .head_last (fifo_head_last),
    .head_data (fifo_head_data),
    .pop       (pop),
    .out_ready (arb_ready),
    .out_valid (arb_valid),
    .out_data  (arb_data)
  );

  olc_out_buffer u_out_buffer (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .in_valid  (arb_valid),
    .in_data   (arb_data),
    .in_ready  (arb_ready),
    .rdo_valid (rdo_valid),
    .rdo_data  (rdo_data),
    .rdo_ready (rdo_ready)
  );

  // Partitions
  // Scan insertion stitches the top's own chains onto chains 0 to 3.
  assign scan_out[3:0] = 4'd0;

  olc_chan u_chan0 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[4 +: CHAN_SCAN_CHAINS]),
    .scan_out       (scan_out[4 +: CHAN_SCAN_CHAINS]),
    .chan_id        (2'd0),
    .smp_data       (chan_smp_data[0]),
    .smp_valid      (chan_smp_valid[0]),
    .smp_epoch      (chan_smp_epoch[0]),
    .cfg_stage      (chan_cfg_stage[0]),
    .cfg_load       (chan_cfg_load[0]),
    .res_data       (res_data[0]),
    .res_valid      (res_valid[0]),
    .car_rate       (car_rate[0]),
    .code_rate      (code_rate[0]),
    .rd_data        (chan_rd_data[0]),
    .rd_valid       (chan_rd_valid[0]),
    .rd_last        (chan_rd_last[0]),
    .rd_credit      (chan_rd_credit[0]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_sync),
    .ring_in_data   (ring_data[0]),
    .ring_in_frame  (ring_frame[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_frame (ring_frame[1])
  );

  olc_chan u_chan1 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[8 +: CHAN_SCAN_CHAINS]),
    .scan_out       (scan_out[8 +: CHAN_SCAN_CHAINS]),
    .chan_id        (2'd1),
    .smp_data       (chan_smp_data[1]),
    .smp_valid      (chan_smp_valid[1]),
    .smp_epoch      (chan_smp_epoch[1]),
    .cfg_stage      (chan_cfg_stage[1]),
    .cfg_load       (chan_cfg_load[1]),
    .res_data       (res_data[1]),
    .res_valid      (res_valid[1]),
    .car_rate       (car_rate[1]),
    .code_rate      (code_rate[1]),
    .rd_data        (chan_rd_data[1]),
    .rd_valid       (chan_rd_valid[1]),
    .rd_last        (chan_rd_last[1]),
    .rd_credit      (chan_rd_credit[1]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_sync),
    .ring_in_data   (ring_data[1]),
    .ring_in_frame  (ring_frame[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_frame (ring_frame[2])
  );

  olc_chan u_chan2 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[12 +: CHAN_SCAN_CHAINS]),
    .scan_out       (scan_out[12 +: CHAN_SCAN_CHAINS]),
    .chan_id        (2'd2),
    .smp_data       (chan_smp_data[2]),
    .smp_valid      (chan_smp_valid[2]),
    .smp_epoch      (chan_smp_epoch[2]),
    .cfg_stage      (chan_cfg_stage[2]),
    .cfg_load       (chan_cfg_load[2]),
    .res_data       (res_data[2]),
    .res_valid      (res_valid[2]),
    .car_rate       (car_rate[2]),
    .code_rate      (code_rate[2]),
    .rd_data        (chan_rd_data[2]),
    .rd_valid       (chan_rd_valid[2]),
    .rd_last        (chan_rd_last[2]),
    .rd_credit      (chan_rd_credit[2]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_sync),
    .ring_in_data   (ring_data[2]),
    .ring_in_frame  (ring_frame[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_frame (ring_frame[3])
  );

  olc_chan u_chan3 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[16 +: CHAN_SCAN_CHAINS]),
    .scan_out       (scan_out[16 +: CHAN_SCAN_CHAINS]),
    .chan_id        (2'd3),
    .smp_data       (chan_smp_data[3]),
    .smp_valid      (chan_smp_valid[3]),
    .smp_epoch      (chan_smp_epoch[3]),
    .cfg_stage      (chan_cfg_stage[3]),
    .cfg_load       (chan_cfg_load[3]),
    .res_data       (res_data[3]),
    .res_valid      (res_valid[3]),
    .car_rate       (car_rate[3]),
    .code_rate      (code_rate[3]),
    .rd_data        (chan_rd_data[3]),
    .rd_valid       (chan_rd_valid[3]),
    .rd_last        (chan_rd_last[3]),
    .rd_credit      (chan_rd_credit[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_sync),
    .ring_in_data   (ring_data[3]),
    .ring_in_frame  (ring_frame[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_frame (ring_frame[4])
  );

endmodule
