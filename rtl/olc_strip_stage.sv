// Partition-side strip registers
module olc_strip_stage (
  input  logic        clk,
  input  logic        rst_n,

  // sample stage 4 and this channel's strobes
  input  logic [7:0]  smp_data,
  input  logic        smp_valid,
  input  logic        epoch,
  input  logic        load,
  input  logic        stage,

  // to the partition
  output logic [7:0]  chan_smp_data,
  output logic        chan_smp_valid,
  output logic        chan_smp_epoch,
  output logic        chan_cfg_load,
  output logic        chan_cfg_stage,
  output logic        chan_rd_credit,

  // from the partition
  input  logic [63:0] chan_rd_data,
  input  logic        chan_rd_valid,
  input  logic        chan_rd_last,

  // record link at the receive FIFO
  input  logic        credit,
  output logic [63:0] rd_data,
  output logic        rd_valid,
  output logic        rd_last
);

  // Sample stage 5
  always_ff @(posedge clk) begin
    chan_smp_data <= smp_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_smp_valid <= 1'b0;
      chan_smp_epoch <= 1'b0;
      chan_cfg_load <= 1'b0;
      chan_cfg_stage <= 1'b0;
    end else begin
      chan_smp_valid <= smp_valid;
      chan_smp_epoch <= epoch;
      chan_cfg_load <= load;
      chan_cfg_stage <= stage;
    end
  end

  // Record words toward the east end, credits back
  always_ff @(posedge clk) begin
    rd_data <= chan_rd_data;
    rd_last <= chan_rd_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      chan_rd_credit <= 1'b0;
    end else begin
      rd_valid <= chan_rd_valid;
      chan_rd_credit <= credit;
    end
  end

endmodule
