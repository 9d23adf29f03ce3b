// Residual history of one channel
module olc_history
  import olc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  // captured residual
  input  logic [RES_W-1:0] cap_data,
  input  logic             cap_valid,

  // committed delay (ring domain, stable while staged) and strobes
  input  logic [8:0]       hold_delay,
  input  logic             stage,
  input  logic             load,

  // replay toward the partition
  output logic [RES_W-1:0] res_data,
  output logic             res_valid
);

  // Hold the last valid residual
  logic [RES_W-1:0] residual;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residual <= '0;
    end else if (cap_valid) begin
      residual <= cap_data;
    end
  end

  // Write every cycle at the next address
  logic [HIST_ADDR_W-1:0] write_addr;
  logic                   wrapped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= '0;
      wrapped <= 1'b0;
    end else begin
      write_addr <= write_addr + HIST_ADDR_W'(1);
      if (write_addr == '1) begin
        wrapped <= 1'b1;
      end
    end
  end

  // Keep the pending and working delay
  logic       pending_clk;
  logic [8:0] pending_delay;
  logic [8:0] delay;

  olc_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (stage),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_delay <= hold_delay;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay <= '0;
    end else if (load) begin
      delay <= pending_delay;
    end
  end

  // Read the address written delay + 1 edges before the read
  // The load epoch's sample already takes the new delay. Since reset the
  // write address has counted the edges out of reset, so a replay is valid
  // once it reaches delay + 2 or has wrapped.
  logic [8:0]             sample_delay;
  logic [HIST_ADDR_W-1:0] read_addr;
  logic                   filled;
  logic                   read_valid;
  logic                   data_valid;
  assign sample_delay = load ? pending_delay : delay;

  always_ff @(posedge clk) begin
    read_addr <= write_addr - sample_delay;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= 1'b0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      filled <= wrapped || ({1'b0, write_addr} >= {1'b0, sample_delay} + 10'd2);
      read_valid <= filled;
      data_valid <= read_valid;
    end
  end

  // History memory
  logic [31:0] read_word;

  olc_hist_mem u_mem (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (1'b1),
    .write_addr   (write_addr),
    .write_data   ({{(32 - RES_W){1'b0}}, residual}),
    .read_enable  (1'b1),
    .read_addr    (read_addr),
    .read_data    (read_word)
  );

  // Register the read data beside the macro, then clear it until filled
  logic [RES_W-1:0] read_data;

  always_ff @(posedge clk) begin
    read_data <= read_word[RES_W-1:0];
  end

  assign res_data = data_valid ? read_data : '0;
  assign res_valid = data_valid;

endmodule
