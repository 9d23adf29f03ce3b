// Residual latency testbench
module residual_latency_tb;

  import olc_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PLAN_CYCLES = 7;
  localparam int LIMIT_CYCLES = 8;
  localparam logic [7:0] TOP_STATUS = 8'h01;
  localparam logic [7:0] TOP_EPOCH_COUNT = 8'h02;
  localparam logic [7:0] TOP_COMMIT = 8'h04;
  localparam logic [7:0] TOP_DELAY = 8'h1C;

  // Clocks, 117.5 MHz and 40 MHz with no common edge
  logic clk = 0;
  logic ring_clk = 0;

  always #4.255 clk = ~clk;

  initial begin
    #3.3;
    forever #12.5 ring_clk = ~ring_clk;
  end

  // Top ports
  logic                   rst_n = 0;
  logic                   ring_rst_n = 0;
  logic [7:0]             smp_data = 0;
  logic                   smp_valid = 0;
  logic                   smp_epoch = 0;
  logic [3:0][RES_W-1:0]  res_data = 0;
  logic [3:0]             res_valid = 0;
  logic [63:0]            rdo_data;
  logic                   rdo_valid;
  logic [7:0]             ring_in_data = 0;
  logic                   ring_in_frame = 0;
  logic [7:0]             ring_out_data;
  logic                   ring_out_frame;
  logic [SCAN_CHAINS-1:0] scan_out;

  olc_top u_top (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .smp_epoch      (smp_epoch),
    .res0_data      (res_data[0]),
    .res0_valid     (res_valid[0]),
    .res1_data      (res_data[1]),
    .res1_valid     (res_valid[1]),
    .res2_data      (res_data[2]),
    .res2_valid     (res_valid[2]),
    .res3_data      (res_data[3]),
    .res3_valid     (res_valid[3]),
    .rdo_data       (rdo_data),
    .rdo_valid      (rdo_valid),
    .rdo_ready      (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // Probe the phase adder register of every partition
  logic [3:0][4:0] angle;
  assign angle[0] = u_top.u_chan0.u_frontend.u_carrier.angle;
  assign angle[1] = u_top.u_chan1.u_frontend.u_carrier.angle;
  assign angle[2] = u_top.u_chan2.u_frontend.u_carrier.angle;
  assign angle[3] = u_top.u_chan3.u_frontend.u_carrier.angle;

  // Bookkeeping
  longint cycle = 0;
  int     errors = 0;
  int     epochs = 0;

  always @(posedge clk) cycle++;

  task automatic fail(string text);
    errors++;
    $display("residual_latency: ERROR at cycle %0d: %s", cycle, text);
  endtask

  // Residual values by their top five bits, which are all that the angle keeps.
  // Each channel has its own before, after and ignored value, so a crossed lane
  // or a residual taken without its valid bit shows as a foreign angle.
  function automatic logic [RES_W-1:0] residual(int channel, int kind);
    logic [4:0] top;
    case (kind)
      0: top = 5'(1 + 2 * channel);
      1: top = 5'(18 + 3 * channel);
      default: top = 5'(9 + channel);
    endcase
    return {top, 19'($urandom)};
  endfunction

  function automatic string angle_name(int channel, logic [4:0] value);
    if (value == residual(channel, 0) >> 19) return "the residual before the step";
    if (value == residual(channel, 1) >> 19) return "the step";
    if (value == residual(channel, 2) >> 19) return "a residual sent without resN_valid";
    return "no residual of this channel";
  endfunction

  // Ring frames
  logic [7:0] returned [$];

  always @(negedge ring_clk) begin
    if (ring_out_frame) returned.delete();
    if (returned.size() < 6) returned.push_back(ring_out_data);
  end

  task automatic ring_frame(logic [1:0] operation, logic [7:0] address, logic [31:0] data);
    logic [7:0] bytes [6];
    bytes = '{{operation, 3'd0, 3'd0}, address, data[31:24], data[23:16], data[15:8], data[7:0]};
    for (int i = 0; i < 6; i++) begin
      @(posedge ring_clk);
      #3;
      ring_in_data = bytes[i];
      ring_in_frame = i == 0;
    end
    @(posedge ring_clk);
    #3;
    ring_in_data = 0;
    ring_in_frame = 0;
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    ring_frame(2'b01, address, data);
  endtask

  // Read a top register once its frame has passed every node
  task automatic ring_read(logic [7:0] address, output logic [31:0] data);
    returned = '{8'hFF};
    ring_frame(2'b10, address, 32'd0);
    repeat (12) @(posedge ring_clk);
    if (returned.size() < 6 || returned[0] != 8'b10_000_100 || returned[1] != address) begin
      fail($sformatf("the read of top register %h did not come back acknowledged", address));
      data = 32'd0;
    end else begin
      data = {returned[2], returned[3], returned[4], returned[5]};
    end
  endtask

  // Strobe one epoch on the sample port
  task automatic strobe_epoch();
    @(posedge clk);
    #1;
    smp_epoch = 1;
    @(posedge clk);
    #1;
    smp_epoch = 0;
    epochs++;
  endtask

  // Program every channel's delay and load it at the next epoch
  task automatic load_delay(int delay);
    logic [31:0] status;
    logic [31:0] count;
    int          polls;

    $display("residual_latency: programming DELAY = %0d on every channel, commit at epoch %0d", delay, epochs + 1);
    for (int c = 0; c < 4; c++) ring_write(TOP_DELAY + 8'(16 * c), 32'(delay));
    ring_write(TOP_COMMIT, {4'hF, 28'(epochs + 1)});

    // Wait for the commit to be pending
    polls = 0;
    do begin
      ring_read(TOP_STATUS, status);
      polls++;
    end while (!status[0] && polls < 20);
    if (!status[0] || status[3:1] != 3'b000) begin
      fail($sformatf("the commit is not pending as it should be (STATUS %h)", status));
      return;
    end

    // Keep accepted epochs at least 512 cycles apart
    repeat (EPOCH_MIN_CYCLES + 8) @(posedge clk);
    strobe_epoch();

    // Wait for the load
    polls = 0;
    do begin
      ring_read(TOP_STATUS, status);
      polls++;
    end while (status[0] && polls < 20);
    ring_read(TOP_EPOCH_COUNT, count);
    if (status[0] || status[4:1] != 4'b0000 || count != 32'(epochs))
      fail($sformatf("the commit did not load at epoch %0d (STATUS %h, EPOCH_COUNT %0d)", epochs, status, count));
    else
      $display("residual_latency: DELAY = %0d loaded at epoch %0d", delay, count);
  endtask

  // Measure each channel's latency from the port to the phase adder register.
  // A residual driven before edge t arrives in cycle t, which loads the capture
  // register (stage 1), so a value that the phase adder register takes at edge
  // m has come through m - t + 1 registers.
  task automatic measure(int delay, string name, output int figure [4]);
    logic [RES_W-1:0] old_value [4];
    logic [RES_W-1:0] new_value [4];
    longint           settled;
    longint           step [4];
    longint           seen [4];
    longint           last;

    for (int c = 0; c < 4; c++) begin
      old_value[c] = residual(c, 0);
      new_value[c] = residual(c, 1);
      seen[c] = -1;
    end
    settled = cycle + delay + 48;
    for (int c = 0; c < 4; c++) step[c] = settled + 1 + 5 * c;
    last = step[3] + delay + PLAN_CYCLES + 40;
    $display("residual_latency: %s, D = %0d: step on every lane, channel c in cycle %0d + 5c", name, delay, step[0]);

    while (cycle < last) begin
      // Drive the lanes for the next edge
      @(posedge clk);
      #1;
      for (int c = 0; c < 4; c++) begin
        if (cycle + 1 < step[c]) begin
          res_data[c] = old_value[c];
          res_valid[c] = 1;
        end else if (cycle + 1 == step[c]) begin
          res_data[c] = new_value[c];
          res_valid[c] = 1;
        end else begin
          res_data[c] = residual(c, 2);
          res_valid[c] = 0;
        end
      end

      // Look at what the last edge loaded
      @(negedge clk);
      for (int c = 0; c < 4; c++) begin
        if (cycle > settled - 16 && cycle < step[c] && angle[c] != old_value[c][23:19])
          fail($sformatf("%s, D = %0d, channel %0d: the angle is %0d (%s) before the step", name, delay, c,
                         angle[c], angle_name(c, angle[c])));
        if (cycle >= step[c] && seen[c] < 0) begin
          if (angle[c] == new_value[c][23:19]) seen[c] = cycle;
          else if (angle[c] != old_value[c][23:19])
            fail($sformatf("%s, D = %0d, channel %0d: the angle is %0d (%s) while the step is on its way", name,
                           delay, c, angle[c], angle_name(c, angle[c])));
        end else if (seen[c] >= 0 && angle[c] != new_value[c][23:19]) begin
          fail($sformatf("%s, D = %0d, channel %0d: the angle leaves the step for %0d (%s)", name, delay, c,
                         angle[c], angle_name(c, angle[c])));
        end
      end
    end

    for (int c = 0; c < 4; c++) begin
      if (seen[c] < 0) begin
        figure[c] = -1;
        fail($sformatf("%s, D = %0d, channel %0d: the step has not reached the phase adder register after %0d cycles",
                       name, delay, c, last - step[c] + 1));
      end else begin
        figure[c] = int'(seen[c] - step[c] + 1);
        $display("residual_latency: %s, D = %0d, channel %0d: %0d cycles from res%0d_data to the phase adder register",
                 name, delay, c, figure[c], c);
      end
    end
  endtask

  // Hold a D = 0 figure to the limit and the plan
  task automatic check_zero(string name, int figure [4]);
    for (int c = 0; c < 4; c++) begin
      if (figure[c] < 0) continue;
      if (figure[c] > LIMIT_CYCLES)
        fail($sformatf("%s, D = 0, channel %0d: %0d cycles, over the limit of %0d", name, c, figure[c], LIMIT_CYCLES));
      if (figure[c] != PLAN_CYCLES)
        fail($sformatf("%s, D = 0, channel %0d: %0d cycles, not the plan's %0d", name, c, figure[c], PLAN_CYCLES));
    end
  endtask

  int zero_reset [4];
  int zero_programmed [4];
  int longest [4];

  initial begin
    $display("residual_latency: rst_n and ring_rst_n low, residual lanes idle");
    fork
      repeat (2 * 16) @(posedge clk);
      repeat (2 * 8) @(posedge ring_clk);
    join
    @(posedge clk);
    #1;
    rst_n = 1;
    ring_rst_n = 1;
    repeat (8) @(posedge ring_clk);

    // D = 0 from reset
    measure(0, "after reset", zero_reset);
    check_zero("after reset", zero_reset);

    // Largest delay
    load_delay(DELAY_MAX);
    measure(DELAY_MAX, "programmed", longest);
    for (int c = 0; c < 4; c++) begin
      if (longest[c] < 0 || zero_reset[c] < 0) continue;
      if (longest[c] != zero_reset[c] + DELAY_MAX)
        fail($sformatf("programmed, D = %0d, channel %0d: %0d cycles, not the D = 0 figure %0d plus %0d", DELAY_MAX, c,
                       longest[c], zero_reset[c], DELAY_MAX));
    end

    // D = 0 programmed
    load_delay(0);
    measure(0, "programmed", zero_programmed);
    check_zero("programmed", zero_programmed);

    for (int c = 0; c < 4; c++)
      $display("residual_latency: channel %0d: %0d cycles at D = 0 after reset, %0d at D = %0d, %0d at D = 0 programmed",
               c, zero_reset[c], longest[c], DELAY_MAX, zero_programmed[c]);
    if (errors == 0) $display("RESIDUAL LATENCY PASS");
    else $display("RESIDUAL LATENCY FAIL (%0d errors)", errors);
    $finish;
  end

  // Stop a bench that hangs
  initial begin
    #2ms;
    $display("residual_latency: ERROR: the bench did not finish within 2 ms of simulated time");
    $display("RESIDUAL LATENCY FAIL (time-out)");
    $finish;
  end

endmodule
