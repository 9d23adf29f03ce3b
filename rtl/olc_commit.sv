// Commit acceptance and load
module olc_commit (
  input  logic        clk,
  input  logic        rst_n,

  // epoch filter
  input  logic        accept,
  input  logic [27:0] epoch_count,

  // commit and drop crossings
  input  logic        commit_valid,
  input  logic [31:0] commit_word,
  input  logic        drop_valid,

  // per channel strobes, with the accepted epoch's sample
  output logic [3:0]  load,
  output logic [3:0]  stage,

  // status
  output logic        pending,
  output logic        late,
  output logic        replaced,
  output logic        dropped
);

  logic [3:0]  commit_mask;
  logic [27:0] commit_target;
  assign commit_mask = commit_word[31:28];
  assign commit_target = commit_word[27:0];

  // Hold an arrival over an accepted epoch
  // A commit is never decided in the cycle of an accepted epoch, so cfg_stage
  // and cfg_load never meet in one cycle and the count is settled.
  logic waiting;
  logic decide;
  assign decide = waiting && !accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (commit_valid) begin
      waiting <= 1'b1;
    end else if (decide) begin
      waiting <= 1'b0;
    end
  end

  // Accept a target from 1 to 2^27 - 1 epochs ahead
  logic [27:0] ahead;
  logic        take;
  assign ahead = commit_target - epoch_count;
  assign take = decide && (ahead != 28'd0) && !ahead[27];

  assign stage = take ? commit_mask : 4'd0;

  // Load at the accepted epoch whose number is the target
  // The count before the target is kept instead of the target, so the test
  // at each epoch is a plain comparison with the running count.
  logic [3:0]  pending_mask;
  logic [27:0] pending_before;
  logic        load_all;
  assign load_all = accept && pending && (pending_before == epoch_count);
  assign load = load_all ? pending_mask : 4'd0;

  always_ff @(posedge clk) begin
    if (take) begin
      pending_mask <= commit_mask;
      pending_before <= commit_target - 28'd1;
    end
  end

  // Pending and sticky flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      late <= 1'b0;
      replaced <= 1'b0;
      dropped <= 1'b0;
    end else begin
      if (take) begin
        pending <= 1'b1;
      end else if (load_all) begin
        pending <= 1'b0;
      end
      if (decide && !take) begin
        late <= 1'b1;
      end
      if (take && pending) begin
        replaced <= 1'b1;
      end
      if (drop_valid) begin
        dropped <= 1'b1;
      end
    end
  end

endmodule
