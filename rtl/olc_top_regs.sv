// Top node register block
module olc_top_regs (
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  scan_en,

  // ring node
  input  logic [7:0]            reg_addr,
  output logic [31:0]           reg_rdata,
  input  logic                  reg_write,
  input  logic [31:0]           reg_wdata,

  // status from the clk domain
  input  logic [4:0]            status_flags,
  input  logic [3:0]            status_filled,
  input  logic [31:0]           epoch_count,
  input  logic [15:0]           ignored_count,

  // commit crossing
  output logic                  commit_load,
  output logic [31:0]           commit_word,
  input  logic                  commit_busy,
  output logic                  commit_drop,
  input  logic                  drop_busy,

  // commit hold, read by the clk domain while the commit is staged
  output logic [3:0][67:0]      hold_car_r,
  output logic [3:0][36:0]      hold_car_d,
  output logic [3:0][12:0]      hold_car_a,
  output logic [3:0][67:0]      hold_code_r,
  output logic [3:0][36:0]      hold_code_d,
  output logic [3:0][12:0]      hold_code_a,
  output logic [3:0][8:0]       hold_delay
);

  localparam logic [31:0] ID = 32'h4F4C4301;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_EPOCH_COUNT = 8'h02;
  localparam logic [7:0] ADDR_EPOCH_IGNORED = 8'h03;
  localparam logic [7:0] ADDR_COMMIT = 8'h04;
  localparam int COMMIT_WAIT = 12;

  // Model and delay shadows
  logic [3:0][67:0] car_r;
  logic [3:0][36:0] car_d;
  logic [3:0][12:0] car_a;
  logic [3:0][67:0] code_r;
  logic [3:0][36:0] code_d;
  logic [3:0][12:0] code_a;
  logic [3:0][8:0]  delay;

  // Clear the write data in reset, and store a delay above 510 as 510
  logic [31:0] write_data;
  logic [8:0]  delay_data;
  assign write_data = ring_rst_n ? reg_wdata : 32'd0;
  assign delay_data = (write_data > 32'd510) ? 9'd510 : write_data[8:0];

  logic [31:0] chan_word [64];

  for (genvar c = 0; c < 4; c++) begin : g_chan
    logic [12:0] word_write;
    assign word_write = (reg_write && (reg_addr[7:4] == 4'(c + 1))) ? 13'(16'd1 << reg_addr[3:0]) : 13'd0;

    olc_shadow_word #(.WIDTH(32)) u_car_r0 (
      .clk        (ring_clk),
      .rst_n      (ring_rst_n),
      .scan_en    (scan_en),
      .write      (word_write[0]),
      .write_data (write_data),
      .value      (car_r[c][31:0])
    );

    olc_shadow_word #(.WIDTH(32)) u_car_r1 (
      .clk        (ring_clk),
      .rst_n      (ring_rst_n),
      .scan_en    (scan_en),
      .write      (word_write[1]),
      .write_data (write_data),
      .value      (car_r[c][63:32])
    );

    olc_shadow_word #(.WIDTH(4)) u_car_r2 (
      .clk        (ring_clk),
      .rst_n      (ring_rst_n),
      .scan_en    (scan_en),
      .write      (word_write[2]),
      .write_data (write_data[3:0]),
      .value      (car_r[c][67:64])
    );

    olc_shadow_word #(.WIDTH(32)) u_car_d0 (
      .clk        (ring_clk),
      .rst_n      (ring_rst_n),
      .scan_en    (scan_en),
      .write      (word_write[3]),
      .write_data (write_data),
      .value      (car_d[c][31:0])
    );

    olc_shadow_word #(.WIDTH(5)) u_car_d1 (
      .clk        (ring_clk),
      .rst_n      (ring_rst_n),
      .scan_en    (scan_en),
      .write      (word_write[4]),
      .write_data (write_data[4:0]),
      .value      (car_d[c][36:32])
    );

    olc_shadow_word #(.WIDTH(13)) u_car_a (
      .clk        (ring_clk),
      .rst_n      (ring_rst_n),
      .scan_en    (scan_en),
      .write      (word_write[5]),
      .write_data (write_data[12:0]),
      .value      (car_a[c])
    );

    olc_shadow_word #(.WIDTH(32)) u_code_r0 (
      .clk        (ring_clk),
      .rst_n      (ring_rst_n),
      .scan_en    (scan_en),
      .write      (word_write[6]),
      .write_data (write_data),
      .value      (code_r[c][31:0])
    );

    olc_shadow_word #(.WIDTH(32)) u_code_r1 (
      .clk        (ring_clk),
      .rst_n      (ring_rst_n),
      .scan_en    (scan_en),
      .write      (word_write[7]),
      .write_data (write_data),
      .value      (code_r[c][63:32])
    );

    olc_shadow_word #(.WIDTH(4)) u_code_r2 (
      .clk        (ring_clk),
      .rst_n      (ring_rst_n),
      .scan_en    (scan_en),
      .write      (word_write[8]),
      .write_data (write_data[3:0]),
      .value      (code_r[c][67:64])
    );

    olc_shadow_word #(.WIDTH(32)) u_code_d0 (
      .clk        (ring_clk),
      .rst_n      (ring_rst_n),
      .scan_en    (scan_en),
      .write      (word_write[9]),
      .write_data (write_data),
      .value      (code_d[c][31:0])
    );

    olc_shadow_word #(.WIDTH(5)) u_code_d1 (
      .clk        (ring_clk),
      .rst_n      (ring_rst_n),
      .scan_en    (scan_en),
      .write      (word_write[10]),
      .write_data (write_data[4:0]),
      .value      (code_d[c][36:32])
    );

    olc_shadow_word #(.WIDTH(13)) u_code_a (
      .clk        (ring_clk),
      .rst_n      (ring_rst_n),
      .scan_en    (scan_en),
      .write      (word_write[11]),
      .write_data (write_data[12:0]),
      .value      (code_a[c])
    );

    olc_shadow_word #(.WIDTH(9)) u_delay (
      .clk        (ring_clk),
      .rst_n      (ring_rst_n),
      .scan_en    (scan_en),
      .write      (word_write[12]),
      .write_data (delay_data),
      .value      (delay[c])
    );

    // Read back the shadows
    assign chan_word[16 * c + 0] = car_r[c][31:0];
    assign chan_word[16 * c + 1] = car_r[c][63:32];
    assign chan_word[16 * c + 2] = {28'd0, car_r[c][67:64]};
    assign chan_word[16 * c + 3] = car_d[c][31:0];
    assign chan_word[16 * c + 4] = {27'd0, car_d[c][36:32]};
    assign chan_word[16 * c + 5] = {19'd0, car_a[c]};
    assign chan_word[16 * c + 6] = code_r[c][31:0];
    assign chan_word[16 * c + 7] = code_r[c][63:32];
    assign chan_word[16 * c + 8] = {28'd0, code_r[c][67:64]};
    assign chan_word[16 * c + 9] = code_d[c][31:0];
    assign chan_word[16 * c + 10] = {27'd0, code_d[c][36:32]};
    assign chan_word[16 * c + 11] = {19'd0, code_a[c]};
    assign chan_word[16 * c + 12] = {23'd0, delay[c]};
    assign chan_word[16 * c + 13] = 32'd0;
    assign chan_word[16 * c + 14] = 32'd0;
    assign chan_word[16 * c + 15] = 32'd0;
  end

  // Take a commit unless the previous one is still in transfer. reg_write
  // covers frames to this node (node 0) and broadcasts (node 7), so a
  // broadcast COMMIT is a commit here as at the channel nodes.
  logic       commit_write;
  logic       commit_take;
  logic [3:0] commit_wait;
  logic       commit_request;
  logic       commit_flight;
  assign commit_write = reg_write && (reg_addr == ADDR_COMMIT);
  assign commit_take = commit_write && (commit_wait == 4'd0) && !commit_request && !commit_flight;

  olc_shadow_word #(.WIDTH(32)) u_commit (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_en    (scan_en),
    .write      (commit_take),
    .write_data (write_data),
    .value      (commit_word)
  );

  // Start the transfer 12 cycles after the frame
  // The channel nodes see the frame up to 8 cycles later and need two more
  // for their own hold, so their staged sets reach the clk domain first. The
  // request register below takes the last of the 12 cycles.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      commit_wait <= 4'd0;
    end else if (commit_take) begin
      commit_wait <= 4'(COMMIT_WAIT - 1);
    end else if (commit_wait != 4'd0) begin
      commit_wait <= commit_wait - 4'd1;
    end
  end

  // Offer the transfer until the crossing takes it, then wait for its end
  // The crossing refuses it while either domain is still leaving reset, which
  // would otherwise lose a commit sent in the first frames after a reset.
  assign commit_load = commit_request;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      commit_request <= 1'b0;
      commit_flight <= 1'b0;
    end else begin
      if (commit_wait == 4'd1) begin
        commit_request <= 1'b1;
      end else if (!commit_busy) begin
        commit_request <= 1'b0;
      end
      if (commit_request && !commit_busy) begin
        commit_flight <= 1'b1;
      end else if (!commit_busy) begin
        commit_flight <= 1'b0;
      end
    end
  end

  // Report a refused commit, held until its own crossing takes it
  logic drop_request;
  assign commit_drop = drop_request;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      drop_request <= 1'b0;
    end else if (commit_write && !commit_take) begin
      drop_request <= 1'b1;
    end else if (!drop_busy) begin
      drop_request <= 1'b0;
    end
  end

  // Copy the shadows into the hold
  // The rate sums are biased by 2^27 here, half an LSB of the 40-bit rate, so
  // the clk domain publishes the rounded rate without an adder of its own.
  logic hold_clk;

  olc_clock_gate u_hold_gate (
    .clk       (ring_clk),
    .enable    (commit_take),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int c = 0; c < 4; c++) begin
      hold_car_r[c] <= car_r[c] + (68'd1 << 27);
      hold_car_d[c] <= car_d[c];
      hold_car_a[c] <= car_a[c];
      hold_code_r[c] <= code_r[c] + (68'd1 << 27);
      hold_code_d[c] <= code_d[c];
      hold_code_a[c] <= code_a[c];
      hold_delay[c] <= delay[c];
    end
  end

  // Read mux
  logic [31:0] status_word;
  assign status_word = {20'd0, status_filled, 3'd0, status_flags};

  always_comb begin
    reg_rdata = 32'd0;
    case (reg_addr)
      ADDR_ID: reg_rdata = ID;
      ADDR_STATUS: reg_rdata = status_word;
      ADDR_EPOCH_COUNT: reg_rdata = epoch_count;
      ADDR_EPOCH_IGNORED: reg_rdata = {16'd0, ignored_count};
      ADDR_COMMIT: reg_rdata = commit_word;
      default: begin
        if ((reg_addr[7:4] >= 4'h1) && (reg_addr[7:4] <= 4'h4)) begin
          reg_rdata = chan_word[{reg_addr[5:4] - 2'd1, reg_addr[3:0]}];
        end
      end
    endcase
  end

endmodule
