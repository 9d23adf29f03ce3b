// West-edge input capture
module olc_capture
  import olc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [7:0]            smp_data,
  input  logic                  smp_valid,
  input  logic                  smp_epoch,
  input  logic [3:0][RES_W-1:0] res_data,
  input  logic [3:0]            res_valid,

  output logic [7:0]            cap_smp_data,
  output logic                  cap_smp_valid,
  output logic                  cap_smp_epoch,
  output logic [3:0][RES_W-1:0] cap_res_data,
  output logic [3:0]            cap_res_valid
);

  // Capture the data bits bare
  always_ff @(posedge clk) begin
    cap_smp_data <= smp_data;
    cap_res_data <= res_data;
  end

  // Capture the strobes
  // The reset gate here keeps anything that arrives during reset out of the
  // pipeline, so the first strobe taken is the one at the first edge out of reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_smp_valid <= 1'b0;
      cap_smp_epoch <= 1'b0;
      cap_res_valid <= '0;
    end else begin
      cap_smp_valid <= smp_valid;
      cap_smp_epoch <= smp_epoch;
      cap_res_valid <= res_valid;
    end
  end

endmodule
