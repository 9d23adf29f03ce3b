// Formal views of kit cells and memories

// Clock gate, kept as a box. The proof script turns every flop behind it
// into a flop with an enable on the root clock.
(* blackbox *)
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);
endmodule

// History memory, cut at its pins
(* blackbox *)
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);
endmodule

// Storage array of a lag memory, cut at its ports. Both copies of a proof
// read the same word wherever their read ports agree, which is what any
// array would return for equal write histories.
(* blackbox *)
module formal_lag_array (
  input          clk,
  input          write,
  input  [7:0]   write_addr,
  input  [63:0]  write_data,
  input  [63:0]  write_mask,
  input          read,
  input  [7:0]   read_addr,
  input  [141:0] test_pins,
  output [63:0]  read_data
);
endmodule

// Lag memory: the output register of the kit's functional model, on a cut array
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  // Take write-through data from the pins alone, which holds while the mask is all ones
  logic        full_mask;
  logic        write;
  logic        read;
  logic [63:0] read_data;
  logic [63:0] dout;
  assign full_mask = &A_BM;
  assign write = A_MEN && A_WEN;
  assign read = A_MEN && A_REN && (!A_WEN || !full_mask);

  formal_lag_array u_array (
    .clk        (A_CLK),
    .write      (write),
    .write_addr (write ? A_ADDR : 8'd0),
    .write_data (write ? (A_DIN & A_BM) : 64'd0),
    .write_mask (write ? A_BM : 64'd0),
    .read       (read),
    .read_addr  (read ? A_ADDR : 8'd0),
    .test_pins  ({A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM}),
    .read_data  (read_data)
  );

  always_ff @(posedge A_CLK) begin
    if (write && A_REN) begin
      dout <= full_mask ? A_DIN : ((read_data & ~A_BM) | (A_DIN & A_BM));
    end else if (read) begin
      dout <= read_data;
    end
  end

  // The design ties the BIST pins off, and the array compares them between copies.
  assign A_DOUT = dout;

endmodule
