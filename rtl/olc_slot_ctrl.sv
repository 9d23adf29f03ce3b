// Slot controller
module olc_slot_ctrl
  import olc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // epoch and its configuration, with the sample that starts the interval
  input  logic        epoch,
  input  logic        load,
  input  logic        load_enable,
  input  logic [10:0] load_slot_len,
  input  logic [15:0] epoch_number,
  input  logic [15:0] code_phase,
  input  logic        res_invalid,

  // a record's last word has left
  input  logic        slot_freed,

  // sweep of the latest epoch
  output logic        sweep_start,
  output logic        sweep_store,
  output logic [2:0]  sweep_slot,
  output logic        sweep_first,
  output logic        sweep_close,

  // slot table writes
  output logic        open_write,
  output logic [2:0]  open_slot,
  output logic [15:0] open_epoch,
  output logic [15:0] open_code_phase,
  output logic [3:0]  open_overruns,
  output logic        close_write,
  output logic [2:0]  close_slot,
  output logic [10:0] close_intervals,
  output logic        close_short,
  output logic        close_res_invalid,

  // status
  output logic        running,
  output logic [15:0] overruns,
  output logic        res_invalid_seen
);

  logic        slot_open;
  logic        dropping;
  logic [10:0] count;
  logic [10:0] count_next;
  logic [10:0] slot_len;
  logic [2:0]  next_slot;
  logic [2:0]  current_slot;
  logic [3:0]  in_use;
  logic [3:0]  overruns_since;
  logic        res_flag;
  logic        reached;
  logic        boundary;
  logic        slot_available;
  logic        open_now;
  logic        drop_now;
  logic        stop_now;
  logic        close_now;

  // Decide at an epoch. The slot closes when the count reaches the length or
  // more, so that no count can run past it.
  assign count_next = count + 11'd1;
  assign reached = count_next >= slot_len;
  assign close_now = epoch & slot_open & (load | reached);
  assign boundary = load ? load_enable : running & (slot_open | dropping) & reached;
  assign slot_available = in_use < 4'(SLOTS);
  assign open_now = epoch & boundary & slot_available;
  assign drop_now = epoch & boundary & ~slot_available;
  assign stop_now = epoch & load & ~load_enable;
  assign current_slot = next_slot - 3'd1;

  // channel and slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot_len <= 11'd1;
      slot_open <= 1'b0;
      dropping <= 1'b0;
      count <= 11'd0;
      next_slot <= '0;
    end else begin
      if (epoch & load) begin
        running <= load_enable;
        slot_len <= load_slot_len;
      end
      if (open_now) begin
        slot_open <= 1'b1;
        dropping <= 1'b0;
        count <= 11'd0;
        next_slot <= next_slot + 3'd1;
      end else if (drop_now) begin
        slot_open <= 1'b0;
        dropping <= 1'b1;
        count <= 11'd0;
      end else if (stop_now) begin
        slot_open <= 1'b0;
        dropping <= 1'b0;
      end else if (epoch) begin
        count <= count_next;
      end
    end
  end

  // slots holding data or a record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use <= '0;
    end else if (open_now & ~slot_freed) begin
      in_use <= in_use + 4'd1;
    end else if (slot_freed & ~open_now) begin
      in_use <= in_use - 4'd1;
    end
  end

  // count overruns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overruns <= 16'd0;
      overruns_since <= 4'd0;
    end else if (open_now) begin
      overruns_since <= 4'd0;
    end else if (drop_now) begin
      if (overruns != 16'hffff) begin
        overruns <= overruns + 16'd1;
      end
      if (overruns_since != 4'hf) begin
        overruns_since <= overruns_since + 4'd1;
      end
    end
  end

  // Collect residual flags over the samples of the open slot. The epoch
  // sample belongs to the slot that opens there, not to the one that closes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_flag <= 1'b0;
      res_invalid_seen <= 1'b0;
    end else begin
      if (open_now) begin
        res_flag <= res_invalid;
      end else if (slot_open & ~close_now) begin
        res_flag <= res_flag | res_invalid;
      end
      if (res_flag) begin
        res_invalid_seen <= 1'b1;
      end
    end
  end

  // hold the sweep's handling for all its lags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_start <= 1'b0;
      sweep_store <= 1'b0;
      sweep_close <= 1'b0;
    end else begin
      sweep_start <= epoch;
      if (epoch) begin
        sweep_store <= slot_open;
        sweep_close <= close_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (epoch) begin
      sweep_slot <= current_slot;
      sweep_first <= count == 11'd0;
    end
  end

  // write the slot table
  assign open_write = open_now;
  assign open_slot = next_slot;
  assign open_epoch = epoch_number;
  assign open_code_phase = code_phase;
  assign open_overruns = overruns_since;
  assign close_write = close_now;
  assign close_slot = current_slot;
  assign close_intervals = count_next;
  assign close_short = load & ~reached;
  assign close_res_invalid = res_flag;

endmodule
