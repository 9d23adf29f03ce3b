// Round-robin record arbiter
module olc_arbiter (
  input  logic            clk,
  input  logic            rst_n,

  // receive FIFO heads
  input  logic [3:0]       not_empty,
  input  logic [3:0]       head_last,
  input  logic [3:0][63:0] head_data,
  output logic [3:0]       pop,

  // output buffer
  input  logic             out_ready,
  output logic             out_valid,
  output logic [63:0]      out_data
);

  // Channel of the record in progress, or of the last record sent
  logic [1:0] channel;
  logic       in_record;

  // Choose the channel
  // Outside a record, the first non-empty channel after the last one served
  // wins; the loop runs backwards so that the nearest one is assigned last.
  logic [1:0] select;
  logic       select_valid;

  always_comb begin
    select = channel;
    select_valid = 1'b0;
    if (in_record) begin
      select_valid = not_empty[channel];
    end else begin
      for (int step = 4; step >= 1; step--) begin
        if (not_empty[channel + 2'(step)]) begin
          select = channel + 2'(step);
          select_valid = 1'b1;
        end
      end
    end
  end

  // Pass one word
  logic take;
  assign take = select_valid && out_ready;
  assign pop = take ? (4'b0001 << select) : 4'b0000;
  assign out_valid = select_valid;
  assign out_data = head_data[select];

  // Track record boundaries
  // Channel 3 is taken as the last one served after reset, so channel 0 is
  // first in line.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel <= 2'd3;
      in_record <= 1'b0;
    end else if (take) begin
      channel <= select;
      in_record <= !head_last[select];
    end
  end

endmodule
