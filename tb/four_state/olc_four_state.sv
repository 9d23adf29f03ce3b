// Four-state reset bench
module olc_four_state;

  // Icarus takes the time unit only as the first item of the module.
  timeunit 1ns;
  timeprecision 1ps;

  import olc_pkg::*;

  localparam real CLK_NS = 8.51;
  localparam real RING_NS = 25.0;
  localparam int RST_CYCLES = 16;
  localparam int RING_RST_CYCLES = 8;
  localparam int RUN_CYCLES = 1200;
  localparam int MAX_REPORTS = 10;

  // clocks, unrelated in phase
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_NS / 2) clk = ~clk;

  initial begin
    #3.7;
    forever #(RING_NS / 2) ring_clk = ~ring_clk;
  end

  // Inputs held idle. Each run sets rdo_ready with a plusarg, and the bench
  // runs with both values: with rdo_ready = 1 an output register that misses
  // its reset can turn known before the reset arrives, because Icarus takes
  // the synchronizer's early X as "not in reset".
  logic rdo_ready;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [63:0] rdo_data;
  logic        rdo_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [SCAN_CHAINS-1:0] scan_out;

  olc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ({SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out),
    .smp_data       (8'd0),
    .smp_valid      (1'b0),
    .smp_epoch      (1'b0),
    .res0_data      (24'd0),
    .res0_valid     (1'b0),
    .res1_data      (24'd0),
    .res1_valid     (1'b0),
    .res2_data      (24'd0),
    .res2_valid     (1'b0),
    .res3_data      (24'd0),
    .res3_valid     (1'b0),
    .rdo_data       (rdo_data),
    .rdo_valid      (rdo_valid),
    .rdo_ready      (rdo_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // check state
  logic checking = 1'b0;
  int   errors = 0;
  int   clk_cycles = 0;
  int   ring_cycles = 0;

  // Hold each reset for its minimum length
  initial begin
    if (!$value$plusargs("rdo_ready=%b", rdo_ready)) begin
      rdo_ready = 1'b1;
    end
    $display("four_state: inputs idle, rdo_ready = %b", rdo_ready);
    repeat (RST_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("four_state: rst_n released at %0.2f ns after %0d clk cycles", $realtime, RST_CYCLES);
  end

  initial begin
    repeat (RING_RST_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("four_state: ring_rst_n released at %0.2f ns after %0d ring_clk cycles", $realtime, RING_RST_CYCLES);
  end

  // See the outputs unknown before any reset has reached them, as a
  // simulator that starts registers at 0 would make this bench prove nothing.
  logic unknown_at_start = 1'b0;

  initial begin
    @(negedge clk);
    @(negedge ring_clk);
    unknown_at_start = $isunknown({rdo_valid, ring_out_frame});
    $display("four_state: before the resets take effect rdo_valid = %b, ring_out_frame = %b",
             rdo_valid, ring_out_frame);
  end

  // Check from the moment both resets are released
  initial begin
    wait (rst_n && ring_rst_n);
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;
    $display("four_state: checked %0d clk cycles and %0d ring_clk cycles", clk_cycles, ring_cycles);
    if (!unknown_at_start) begin
      $display("four_state: ERROR no control output was unknown before reset");
      $display("FOUR STATE FAIL");
    end else if (errors == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("four_state: %0d unknown values on control outputs", errors);
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

  task automatic report(input string name, input string value, input string clock, input int cycle);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("four_state: ERROR %s is %s at %s cycle %0d after release (%0.2f ns)", name, value, clock, cycle,
               $realtime);
    end
  endtask

  // Sample each output in the middle of its own clock's cycle
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(rdo_valid)) begin
        report("rdo_valid", $sformatf("%b", rdo_valid), "clk", clk_cycles);
      end else if (rdo_valid && $isunknown(rdo_data)) begin
        report("rdo_data", $sformatf("%h", rdo_data), "clk", clk_cycles);
      end
      clk_cycles++;
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      if ($isunknown(ring_out_frame)) begin
        report("ring_out_frame", $sformatf("%b", ring_out_frame), "ring_clk", ring_cycles);
      end
      if ($isunknown(ring_out_data)) begin
        report("ring_out_data", $sformatf("%b", ring_out_data), "ring_clk", ring_cycles);
      end
      ring_cycles++;
    end
  end

endmodule
