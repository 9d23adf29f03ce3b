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
  // A credit returns only when a word leaves the entries for the head
  // register, so the entries never hold more words than the partition had
  // credits. A write never finds them full and no full flag is kept.
  logic [PTR_W:0] write_ptr;
  logic [PTR_W:0] read_ptr;
  logic           load_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (load_head) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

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

  // Fill the head register when it is empty or being popped
  // The register splits the read mux from the arbiter and output buffer at
  // the east end, so the wire along the strip gets a whole cycle on one side.
  logic        head_valid;
  logic        head_clk;
  logic [64:0] head;

  assign load_head = (write_ptr != read_ptr) && (!head_valid || pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (load_head) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  olc_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (load_head),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= entry[read_ptr[PTR_W-1:0]];
  end

  assign not_empty = head_valid;
  assign {head_last, head_data} = head;

  // Return one credit per entry freed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= load_head;
    end
  end

endmodule
