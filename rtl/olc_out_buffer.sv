// Two-entry readout buffer
module olc_out_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,

  output logic        rdo_valid,
  output logic [63:0] rdo_data,
  input  logic        rdo_ready
);

  // The second entry takes a word when the output holds
  // Upstream sees only the registered spare flag, so rdo_ready ends at
  // register enables and never reaches back into the arbiter.
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        out_free;
  assign in_ready = !spare_valid;
  assign out_free = !rdo_valid || rdo_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdo_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      rdo_valid <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid && !spare_valid) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdo_data <= '0;
    end else if (out_free) begin
      if (spare_valid) begin
        rdo_data <= spare_data;
      end else if (in_valid) begin
        rdo_data <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && !spare_valid && in_valid) begin
      spare_data <= in_data;
    end
  end

endmodule
