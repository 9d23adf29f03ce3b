// Record readout
module olc_readout
  import olc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [1:0]                chan_id,

  // a closed slot is complete in memory
  input  logic                      slot_released,

  // slot table
  output logic [2:0]                read_slot,
  input  logic [15:0]               first_epoch,
  input  logic [15:0]               first_code_phase,
  input  logic [3:0]                overruns,
  input  logic [10:0]               intervals,
  input  logic                      short,
  input  logic                      res_invalid,

  // lag memory reads
  input  logic                      even_busy,
  input  logic                      odd_busy,
  output logic                      read_request,
  output logic                      read_odd,
  output logic [LAG_MEM_ADDR_W-1:0] read_addr,
  input  logic [63:0]               even_data,
  input  logic [63:0]               odd_data,

  // record link
  output logic [63:0]               rd_data,
  output logic                      rd_valid,
  output logic                      rd_last,
  input  logic                      rd_credit,
  output logic                      slot_freed,
  output logic [15:0]               records
);

  localparam int LAG_W = $clog2(LAGS);
  localparam int WORDS_PER_SLOT = LAGS / 2;

  logic [3:0]       waiting;
  logic             reading;
  logic [LAG_W-1:0] lag;
  logic             lag_last;
  logic [7:0]       record_number;
  logic [63:0]      header;
  logic             header_send;
  logic             in_flight;
  logic [3:0]       credits;
  logic             credit;
  logic             take;

  logic             access_valid;
  logic             access_odd;
  logic             access_last;
  logic             memory_valid;
  logic             memory_odd;
  logic             memory_last;
  logic             register_valid;
  logic             register_odd;
  logic             register_last;
  logic [63:0]      lag_word;

  // Take a credit when a word is committed, which is when the header is sent
  // or a lag is read. Every read arrives at the link a fixed three cycles
  // later, in order, so no FIFO is needed between the memories and rd_*.
  assign credit = credits != 4'd0;
  assign take = header_send | read_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(RX_FIFO_DEPTH);
    end else if (take & ~rd_credit) begin
      credits <= credits - 4'd1;
    end else if (rd_credit & ~take) begin
      credits <= credits + 4'd1;
    end
  end

  // send the header once the previous record's reads have landed
  assign in_flight = access_valid | memory_valid | register_valid;
  assign header_send = ~reading & (waiting != 4'd0) & ~in_flight & credit;
  assign read_slot = record_number[2:0];
  assign header = {chan_id, read_slot, intervals, record_number, first_epoch, first_code_phase, overruns, 2'b00, short, res_invalid};

  // read the lags in order where the sweep leaves the memory free
  assign read_odd = lag[0];
  assign read_request = reading & credit & ~(read_odd ? odd_busy : even_busy);
  assign read_addr = LAG_MEM_ADDR_W'(read_slot * WORDS_PER_SLOT) + LAG_MEM_ADDR_W'(lag >> 1);
  assign lag_last = lag == LAG_W'(LAGS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 4'd0;
      reading <= 1'b0;
      lag <= '0;
      record_number <= 8'd0;
    end else begin
      if (slot_released & ~header_send) begin
        waiting <= waiting + 4'd1;
      end else if (header_send & ~slot_released) begin
        waiting <= waiting - 4'd1;
      end
      if (header_send) begin
        reading <= 1'b1;
      end else if (read_request & lag_last) begin
        reading <= 1'b0;
      end
      if (read_request) begin
        lag <= lag_last ? '0 : lag + LAG_W'(1);
      end
      if (read_request & lag_last) begin
        record_number <= record_number + 8'd1;
      end
    end
  end

  // track reads through the memory and its read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      memory_valid <= 1'b0;
      register_valid <= 1'b0;
    end else begin
      access_valid <= read_request;
      memory_valid <= access_valid;
      register_valid <= memory_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_odd <= read_odd;
    access_last <= lag_last;
    memory_odd <= access_odd;
    memory_last <= access_last;
    register_odd <= memory_odd;
    register_last <= memory_last;
  end

  // drive the link, with zero data between words
  assign lag_word = register_odd ? odd_data : even_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_last <= 1'b0;
      rd_data <= 64'd0;
      records <= 16'd0;
    end else begin
      rd_valid <= header_send | register_valid;
      rd_last <= register_valid & register_last;
      rd_data <= (header & {64{header_send}}) | (lag_word & {64{register_valid}});
      if (register_valid & register_last) begin
        records <= records + 16'd1;
      end
    end
  end

  // free the slot as its last word leaves
  assign slot_freed = register_valid & register_last;

endmodule
