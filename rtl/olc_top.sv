// Katahdin-OLC top level
module olc_top
  import olc_pkg::*;
(
  // clock, reset, test
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // front end
  input  logic [7:0]             smp_data,
  input  logic                   smp_valid,
  input  logic                   smp_epoch,

  // tracking residuals
  input  logic [23:0]            res0_data,
  input  logic                   res0_valid,
  input  logic [23:0]            res1_data,
  input  logic                   res1_valid,
  input  logic [23:0]            res2_data,
  input  logic                   res2_valid,
  input  logic [23:0]            res3_data,
  input  logic                   res3_valid,

  // DMA readout
  output logic [63:0]            rdo_data,
  output logic                   rdo_valid,
  input  logic                   rdo_ready,

  // register ring
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic [7:0]             ring_in_data,
  input  logic                   ring_in_frame,
  output logic [7:0]             ring_out_data,
  output logic                   ring_out_frame
);

endmodule
