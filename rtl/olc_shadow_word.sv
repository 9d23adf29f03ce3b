// Clock-gated register word
module olc_shadow_word #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] value
);

  // Open the gate for a write or for reset
  // The caller clears write_data while in reset, once for all its words, so
  // the word itself carries no reset gate per bit.
  logic word_clk;

  olc_clock_gate u_gate (
    .clk       (clk),
    .enable    (write || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    value <= write_data;
  end

endmodule
