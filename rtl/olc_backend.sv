// Channel back end: lags, slots and records
module olc_backend
  import olc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  chan_id,

  // sample n with its chip and epoch token
  input  logic [4:0]  smp_i,
  input  logic [4:0]  smp_q,
  input  logic        smp_valid,
  input  logic        chip,
  input  logic        epoch,
  input  logic        load,
  input  logic        load_enable,
  input  logic [10:0] load_slot_len,
  input  logic [15:0] epoch_number,
  input  logic [15:0] code_phase,
  input  logic        res_invalid,

  // record link
  output logic [63:0] rd_data,
  output logic        rd_valid,
  output logic        rd_last,
  input  logic        rd_credit,

  // status
  output logic        running,
  output logic [15:0] overruns,
  output logic [15:0] records,
  output logic        res_invalid_seen
);

  logic [4:0]                in_i;
  logic [4:0]                in_q;
  logic                      in_chip;
  logic                      in_epoch;
  logic                      in_load;
  logic                      in_load_enable;
  logic [10:0]               in_load_slot_len;
  logic [15:0]               in_epoch_number;
  logic [15:0]               in_code_phase;
  logic                      in_res_invalid;

  logic [2*ACC_W-1:0]        dump;

  logic                      sweep_start;
  logic                      sweep_store;
  logic [2:0]                sweep_slot;
  logic                      sweep_first;
  logic                      sweep_close;

  logic                      open_write;
  logic [2:0]                open_slot;
  logic [15:0]               open_epoch;
  logic [15:0]               open_code_phase;
  logic [3:0]                open_overruns;
  logic                      close_write;
  logic [2:0]                close_slot;
  logic [10:0]               close_intervals;
  logic                      close_short;
  logic                      close_res_invalid;

  logic [2:0]                read_slot;
  logic [15:0]               first_epoch;
  logic [15:0]               first_code_phase;
  logic [3:0]                slot_overruns;
  logic [10:0]               intervals;
  logic                      short;
  logic                      slot_res_invalid;

  logic                      even_busy;
  logic                      odd_busy;
  logic                      read_request;
  logic                      read_odd;
  logic [LAG_MEM_ADDR_W-1:0] read_addr;
  logic [63:0]               even_data;
  logic [63:0]               odd_data;
  logic                      slot_released;
  logic                      slot_freed;

  logic                      even_enable;
  logic                      even_write;
  logic [LAG_MEM_ADDR_W-1:0] even_addr;
  logic                      odd_enable;
  logic                      odd_write;
  logic [LAG_MEM_ADDR_W-1:0] odd_addr;
  logic [63:0]               mem_wdata;
  logic [63:0]               even_rdata;
  logic [63:0]               odd_rdata;

  // register the inputs, a gap as a zero sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_epoch <= 1'b0;
      in_load <= 1'b0;
      in_res_invalid <= 1'b0;
    end else begin
      in_epoch <= epoch;
      in_load <= load;
      in_res_invalid <= res_invalid;
    end
  end

  always_ff @(posedge clk) begin
    in_i <= smp_i & {5{smp_valid}};
    in_q <= smp_q & {5{smp_valid}};
    in_chip <= chip;
    in_load_enable <= load_enable;
    in_load_slot_len <= load_slot_len;
    in_epoch_number <= epoch_number;
    in_code_phase <= code_phase;
  end

  // correlate
  olc_lag_array u_lags (
    .clk  (clk),
    .smp_i(in_i),
    .smp_q(in_q),
    .chip (in_chip),
    .token(in_epoch),
    .dump (dump)
  );

  // run the slots
  olc_slot_ctrl u_slots (
    .clk              (clk),
    .rst_n            (rst_n),
    .epoch            (in_epoch),
    .load             (in_load),
    .load_enable      (in_load_enable),
    .load_slot_len    (in_load_slot_len),
    .epoch_number     (in_epoch_number),
    .code_phase       (in_code_phase),
    .res_invalid      (in_res_invalid),
    .slot_freed       (slot_freed),
    .sweep_start      (sweep_start),
    .sweep_store      (sweep_store),
    .sweep_slot       (sweep_slot),
    .sweep_first      (sweep_first),
    .sweep_close      (sweep_close),
    .open_write       (open_write),
    .open_slot        (open_slot),
    .open_epoch       (open_epoch),
    .open_code_phase  (open_code_phase),
    .open_overruns    (open_overruns),
    .close_write      (close_write),
    .close_slot       (close_slot),
    .close_intervals  (close_intervals),
    .close_short      (close_short),
    .close_res_invalid(close_res_invalid),
    .running          (running),
    .overruns         (overruns),
    .res_invalid_seen (res_invalid_seen)
  );

  olc_slot_table u_table (
    .clk              (clk),
    .scan_en          (scan_en),
    .open_write       (open_write),
    .open_slot        (open_slot),
    .open_epoch       (open_epoch),
    .open_code_phase  (open_code_phase),
    .open_overruns    (open_overruns),
    .close_write      (close_write),
    .close_slot       (close_slot),
    .close_intervals  (close_intervals),
    .close_short      (close_short),
    .close_res_invalid(close_res_invalid),
    .read_slot        (read_slot),
    .first_epoch      (first_epoch),
    .first_code_phase (first_code_phase),
    .overruns         (slot_overruns),
    .intervals        (intervals),
    .short            (short),
    .res_invalid      (slot_res_invalid)
  );

  // store the dumps
  olc_rmw u_rmw (
    .clk          (clk),
    .rst_n        (rst_n),
    .sweep_start  (sweep_start),
    .sweep_store  (sweep_store),
    .sweep_slot   (sweep_slot),
    .sweep_first  (sweep_first),
    .sweep_close  (sweep_close),
    .dump         (dump),
    .even_busy    (even_busy),
    .odd_busy     (odd_busy),
    .read_request (read_request),
    .read_odd     (read_odd),
    .read_addr    (read_addr),
    .even_data    (even_data),
    .odd_data     (odd_data),
    .slot_released(slot_released),
    .even_enable  (even_enable),
    .even_write   (even_write),
    .even_addr    (even_addr),
    .odd_enable   (odd_enable),
    .odd_write    (odd_write),
    .odd_addr     (odd_addr),
    .mem_wdata    (mem_wdata),
    .even_rdata   (even_rdata),
    .odd_rdata    (odd_rdata)
  );

  olc_lag_mem u_mem_even (
    .clk      (clk),
    .test_mode(test_mode),
    .enable   (even_enable),
    .write    (even_write),
    .addr     (even_addr),
    .wdata    (mem_wdata),
    .rdata    (even_rdata)
  );

  olc_lag_mem u_mem_odd (
    .clk      (clk),
    .test_mode(test_mode),
    .enable   (odd_enable),
    .write    (odd_write),
    .addr     (odd_addr),
    .wdata    (mem_wdata),
    .rdata    (odd_rdata)
  );

  // send records
  olc_readout u_readout (
    .clk             (clk),
    .rst_n           (rst_n),
    .chan_id         (chan_id),
    .slot_released   (slot_released),
    .read_slot       (read_slot),
    .first_epoch     (first_epoch),
    .first_code_phase(first_code_phase),
    .overruns        (slot_overruns),
    .intervals       (intervals),
    .short           (short),
    .res_invalid     (slot_res_invalid),
    .even_busy       (even_busy),
    .odd_busy        (odd_busy),
    .read_request    (read_request),
    .read_odd        (read_odd),
    .read_addr       (read_addr),
    .even_data       (even_data),
    .odd_data        (odd_data),
    .rd_data         (rd_data),
    .rd_valid        (rd_valid),
    .rd_last         (rd_last),
    .rd_credit       (rd_credit),
    .slot_freed      (slot_freed),
    .records         (records)
  );

endmodule
