// Register ring node
module olc_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,   // synchronous, ring domain
  input  logic [2:0]  node_addr,    // static
  input  logic [7:0]  in_data,      // from the input register in front of the node, no logic between
  input  logic        in_frame,     // with in_data, 1 on the header byte
  output logic [7:0]  out_data,     // registered, in_data one cycle later (read data in bytes 2 to 5)
  output logic        out_frame,    // registered, in_frame one cycle later
  output logic [7:0]  reg_addr,     // registered, from the cycle after byte 1 until byte 1 of the next frame
  input  logic [31:0] reg_rdata,    // combinational from reg_addr, sampled at the end of the first cycle reg_addr holds the frame's address
  output logic        reg_write,    // registered, one-cycle pulse after byte 5 of a write to node_addr or to 7
  output logic [31:0] reg_wdata,    // registered, valid with reg_write
  output logic        snoop_write,  // registered, one-cycle pulse after byte 5 of every complete write frame
  output logic [2:0]  snoop_node,   // valid with snoop_write, node address of that frame
  output logic [7:0]  snoop_addr,   // valid with snoop_write, register address of that frame
  output logic [31:0] snoop_wdata   // valid with snoop_write
);

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [2:0] BROADCAST = 3'd7;
  localparam logic [2:0] OUTSIDE = 3'd6;

  // Byte position: next_index is the position of the following byte, or
  // OUTSIDE once byte 5 has passed, so a marker anywhere restarts at 0.
  logic [2:0] next_index;
  logic [2:0] index;
  assign index = in_frame ? 3'd0 : next_index;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      next_index <= OUTSIDE;
    end else if (index != OUTSIDE) begin
      next_index <= index + 3'd1;
    end
  end

  // Decode the header as it passes
  logic [1:0] header_op;
  logic [2:0] header_node;
  logic       header_read_hit;
  logic       header_write_hit;
  assign header_op = in_data[7:6];
  assign header_node = in_data[5:3];
  assign header_read_hit = (header_op == OP_READ) && (header_node == node_addr);
  assign header_write_hit = (header_op == OP_WRITE) && ((header_node == node_addr) || (header_node == BROADCAST));

  // Keep the frame's kind until the next marker
  logic       frame_read_hit;
  logic       frame_write_hit;
  logic       frame_write;
  logic [2:0] frame_node;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_read_hit <= 1'b0;
      frame_write_hit <= 1'b0;
      frame_write <= 1'b0;
      frame_node <= 3'd0;
    end else if (in_frame) begin
      frame_read_hit <= header_read_hit;
      frame_write_hit <= header_write_hit;
      frame_write <= header_op == OP_WRITE;
      frame_node <= header_node;
    end
  end

  // Capture the register address
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reg_addr <= 8'd0;
    end else if (index == 3'd1) begin
      reg_addr <= in_data;
    end
  end

  // Shift data bytes in, or load the read value after byte 2
  logic       data_byte;
  logic       read_byte;
  logic       read_first;
  logic [31:0] data_shift;
  assign data_byte = (index >= 3'd2) && (index <= 3'd5);
  assign read_byte = data_byte && frame_read_hit;
  assign read_first = read_byte && (index == 3'd2);

  always_ff @(posedge ring_clk) begin
    if (read_first) begin
      data_shift <= {reg_rdata[23:0], in_data};
    end else if (data_byte) begin
      data_shift <= {data_shift[23:0], in_data};
    end
  end

  assign reg_wdata = data_shift;
  assign snoop_wdata = data_shift;
  assign snoop_addr = reg_addr;
  assign snoop_node = frame_node;

  // Pulse the write strobes after byte 5
  logic last_byte;
  assign last_byte = index == 3'd5;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reg_write <= 1'b0;
      snoop_write <= 1'b0;
    end else begin
      reg_write <= last_byte && frame_write_hit;
      snoop_write <= last_byte && frame_write;
    end
  end

  // Forward, acknowledge and answer reads
  logic [7:0] out_next;

  always_comb begin
    out_next = in_data;
    if (in_frame && (header_read_hit || header_write_hit)) begin
      out_next[2] = 1'b1;
    end
    if (read_first) begin
      out_next = reg_rdata[31:24];
    end else if (read_byte) begin
      out_next = data_shift[31:24];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_data <= 8'd0;
      out_frame <= 1'b0;
    end else begin
      out_data <= out_next;
      out_frame <= in_frame;
    end
  end

endmodule
