// Record receive FIFO of one channel
module olc_rx_fifo
  import olc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write,
  input  logic [63:0] write_data,
  input  logic        write_last,

  input  logic        pop,
  output logic        not_empty,
  output logic [63:0] head_data,
  output logic        head_last,
  output logic        credit
);

  localparam int PTR_W = $clog2(RX_FIFO_DEPTH);

  // Pointers carry one wrap bit
  // The partition never holds more credits than there are entries, so a
  // write never finds the FIFO full and no full flag is kept.
  logic [PTR_W:0] write_ptr;
  logic [PTR_W:0] read_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  assign not_empty = write_ptr != read_ptr;

  // Entries, each behind its own clock gate
  logic [RX_FIFO_DEPTH-1:0][64:0] entry;

  for (genvar i = 0; i < RX_FIFO_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [64:0] word;

    olc_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && (write_ptr[PTR_W-1:0] == PTR_W'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {write_last, write_data};
    end

    assign entry[i] = word;
  end

  assign {head_last, head_data} = entry[read_ptr[PTR_W-1:0]];

  // Return one credit per word popped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

endmodule
