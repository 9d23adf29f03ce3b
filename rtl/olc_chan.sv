// Katahdin-OLC reflected channel
module olc_chan
  import olc_pkg::*;
(
  // clock, reset, test
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [CHAN_SCAN_CHAINS-1:0] scan_in,
  output logic [CHAN_SCAN_CHAINS-1:0] scan_out,
  input  logic [1:0]                  chan_id,

  // samples and configuration strobes
  input  logic [7:0]                  smp_data,
  input  logic                        smp_valid,
  input  logic                        smp_epoch,
  input  logic                        cfg_stage,
  input  logic                        cfg_load,

  // replayed residual and model rates
  input  logic [23:0]                 res_data,
  input  logic                        res_valid,
  input  logic [RATE_W-1:0]           car_rate,
  input  logic [RATE_W-1:0]           code_rate,

  // record stream
  output logic [63:0]                 rd_data,
  output logic                        rd_valid,
  output logic                        rd_last,
  input  logic                        rd_credit,

  // register ring
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic [7:0]                  ring_in_data,
  input  logic                        ring_in_frame,
  output logic [7:0]                  ring_out_data,
  output logic                        ring_out_frame
);

endmodule
