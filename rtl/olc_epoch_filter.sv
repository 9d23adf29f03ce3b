// Epoch strobe filter
module olc_epoch_filter
  import olc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        strobe,
  output logic        accept,
  output logic [31:0] epoch_count,
  output logic [15:0] ignored_count,
  output logic        interval_long
);

  localparam int SINCE_W = $clog2(EPOCH_MAX_CYCLES) + 1;

  // Cycles since the last accepted strobe, saturating
  logic               seen;
  logic [SINCE_W-1:0] since;
  logic               since_short;
  logic               since_long;
  assign since_short = since < SINCE_W'(EPOCH_MIN_CYCLES);
  assign since_long = since > SINCE_W'(EPOCH_MAX_CYCLES);

  // Accept the first strobe, then only those far enough apart
  assign accept = strobe && (!seen || !since_short);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen <= 1'b0;
      since <= '0;
    end else if (accept) begin
      seen <= 1'b1;
      since <= SINCE_W'(1);
    end else if (since != '1) begin
      since <= since + SINCE_W'(1);
    end
  end

  // Count accepted and ignored strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_count <= '0;
      ignored_count <= '0;
      interval_long <= 1'b0;
    end else begin
      if (accept) begin
        epoch_count <= epoch_count + 32'd1;
      end
      if (strobe && !accept && (ignored_count != '1)) begin
        ignored_count <= ignored_count + 16'd1;
      end
      if (accept && seen && since_long) begin
        interval_long <= 1'b1;
      end
    end
  end

endmodule
