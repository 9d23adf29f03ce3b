// Sample and strobe pipeline along the strip
module olc_sample_pipe (
  input  logic       clk,
  input  logic       rst_n,

  // stage 2 inputs: captured sample and the epoch and commit decisions
  input  logic [7:0] smp_data,
  input  logic       smp_valid,
  input  logic       epoch,
  input  logic [3:0] load,
  input  logic [3:0] stage,

  // stage 2 strobes, toward the models and histories
  output logic [3:0] load_q,
  output logic [3:0] stage_q,

  // stage 4 outputs, toward the strip stages
  output logic [7:0] out_smp_data,
  output logic       out_smp_valid,
  output logic       out_epoch,
  output logic [3:0] out_load,
  output logic [3:0] out_stage
);

  // Data bits, stages 2 to 4
  logic [2:0][7:0] data_pipe;

  always_ff @(posedge clk) begin
    data_pipe <= {data_pipe[1:0], smp_data};
  end

  // Strobes, stages 2 to 4
  logic [2:0][9:0] strobe_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_pipe <= '0;
    end else begin
      strobe_pipe <= {strobe_pipe[1:0], smp_valid, epoch, load, stage};
    end
  end

  assign {load_q, stage_q} = strobe_pipe[0][7:0];
  assign out_smp_data = data_pipe[2];
  assign {out_smp_valid, out_epoch, out_load, out_stage} = strobe_pipe[2];

endmodule
