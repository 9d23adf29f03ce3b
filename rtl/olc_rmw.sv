// Lag memory read-modify-write
module olc_rmw
  import olc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // sweep of the latest epoch
  input  logic                      sweep_start,
  input  logic                      sweep_store,
  input  logic [2:0]                sweep_slot,
  input  logic                      sweep_first,
  input  logic                      sweep_close,
  input  logic [2*ACC_W-1:0]        dump,

  // readout reads, taken only where the sweep leaves a memory free
  output logic                      even_busy,
  output logic                      odd_busy,
  input  logic                      read_request,
  input  logic                      read_odd,
  input  logic [LAG_MEM_ADDR_W-1:0] read_addr,
  output logic [63:0]               even_data,
  output logic [63:0]               odd_data,
  output logic                      slot_released,

  // lag memories
  output logic                      even_enable,
  output logic                      even_write,
  output logic [LAG_MEM_ADDR_W-1:0] even_addr,
  output logic                      odd_enable,
  output logic                      odd_write,
  output logic [LAG_MEM_ADDR_W-1:0] odd_addr,
  output logic [63:0]               mem_wdata,
  input  logic [63:0]               even_rdata,
  input  logic [63:0]               odd_rdata
);

  localparam int LAG_W = $clog2(LAGS);
  localparam int WORDS_PER_SLOT = LAGS / 2;

  logic                      reading;
  logic [LAG_W-1:0]          read_lag;
  logic                      issue;
  logic                      issue_last;
  logic [LAG_MEM_ADDR_W-1:0] issue_addr;
  logic                      issue_even;
  logic                      issue_odd;
  logic                      write_even;
  logic                      write_odd;
  logic                      readout_even;
  logic                      readout_odd;

  // in flight: memory access, read data register, adder
  logic                      access_valid;
  logic                      access_odd;
  logic                      access_last;
  logic [LAG_MEM_ADDR_W-1:0] access_addr;
  logic                      data_valid;
  logic                      data_odd;
  logic                      data_last;
  logic [LAG_MEM_ADDR_W-1:0] data_addr;
  logic                      add_valid;
  logic                      add_odd;
  logic                      add_last;
  logic [LAG_MEM_ADDR_W-1:0] add_addr;

  logic [63:0]               old_word;
  logic [31:0]               old_i;
  logic [31:0]               old_q;
  logic [31:0]               sum_i;
  logic [31:0]               sum_q;

  // Step through the lags of a storing sweep. Lag k is read k cycles after
  // the sweep starts, so that its read data meets its dump at the adder.
  assign issue = (sweep_start & sweep_store) | reading;
  assign issue_last = read_lag == LAG_W'(LAGS - 1);
  assign issue_addr = LAG_MEM_ADDR_W'(sweep_slot * WORDS_PER_SLOT) + LAG_MEM_ADDR_W'(read_lag >> 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_lag <= '0;
    end else if (issue) begin
      reading <= ~issue_last;
      read_lag <= issue_last ? '0 : read_lag + LAG_W'(1);
    end
  end

  // track each lag through the memory, the read register and the adder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      data_valid <= 1'b0;
      add_valid <= 1'b0;
    end else begin
      access_valid <= issue;
      data_valid <= access_valid;
      add_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_odd <= read_lag[0];
    access_last <= issue_last;
    access_addr <= issue_addr;
    data_odd <= access_odd;
    data_last <= access_last;
    data_addr <= access_addr;
    add_odd <= data_odd;
    add_last <= data_last;
    add_addr <= data_addr;
  end

  // Share the memories. Even lags read at even offsets from the sweep start
  // and write three cycles later at odd ones, so the sweep never asks for one
  // memory twice in a cycle. The readout asks only for a memory that is not
  // busy here.
  assign issue_even = issue & ~read_lag[0];
  assign issue_odd = issue & read_lag[0];
  assign write_even = add_valid & ~add_odd;
  assign write_odd = add_valid & add_odd;
  assign even_busy = issue_even | write_even;
  assign odd_busy = issue_odd | write_odd;
  assign readout_even = read_request & ~read_odd;
  assign readout_odd = read_request & read_odd;

  // drive the memory pins from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_enable <= 1'b0;
      even_write <= 1'b0;
      odd_enable <= 1'b0;
      odd_write <= 1'b0;
    end else begin
      even_enable <= even_busy | readout_even;
      even_write <= write_even;
      odd_enable <= odd_busy | readout_odd;
      odd_write <= write_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (write_even) begin
      even_addr <= add_addr;
    end else if (issue_even) begin
      even_addr <= issue_addr;
    end else begin
      even_addr <= read_addr;
    end
    if (write_odd) begin
      odd_addr <= add_addr;
    end else if (issue_odd) begin
      odd_addr <= issue_addr;
    end else begin
      odd_addr <= read_addr;
    end
  end

  // register read data beside each memory, with no logic in between
  always_ff @(posedge clk) begin
    even_data <= even_rdata;
    odd_data <= odd_rdata;
  end

  // add the dump, or take it alone in the slot's first interval
  assign old_word = (add_odd ? odd_data : even_data) & ~{64{sweep_first}};
  assign old_i = old_word[63:32];
  assign old_q = old_word[31:0];
  assign sum_i = old_i + {{(32 - ACC_W){dump[2*ACC_W-1]}}, dump[2*ACC_W-1:ACC_W]};
  assign sum_q = old_q + {{(32 - ACC_W){dump[ACC_W-1]}}, dump[ACC_W-1:0]};

  always_ff @(posedge clk) begin
    mem_wdata <= {sum_i, sum_q};
  end

  // release a closing slot once its last lag's write is on the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_released <= 1'b0;
    end else begin
      slot_released <= add_valid & add_last & sweep_close;
    end
  end

endmodule
