// Slot header table
module olc_slot_table
  import olc_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,

  // written when a slot opens
  input  logic        open_write,
  input  logic [2:0]  open_slot,
  input  logic [15:0] open_epoch,
  input  logic [15:0] open_code_phase,
  input  logic [3:0]  open_overruns,

  // written when it closes
  input  logic        close_write,
  input  logic [2:0]  close_slot,
  input  logic [10:0] close_intervals,
  input  logic        close_short,
  input  logic        close_res_invalid,

  // read by the readout
  input  logic [2:0]  read_slot,
  output logic [15:0] first_epoch,
  output logic [15:0] first_code_phase,
  output logic [3:0]  overruns,
  output logic [10:0] intervals,
  output logic        short,
  output logic        res_invalid
);

  localparam int OPEN_W = 36;
  localparam int CLOSE_W = 13;

  logic [OPEN_W-1:0]  open_data;
  logic [CLOSE_W-1:0] close_data;
  logic [OPEN_W-1:0]  open_entry [SLOTS];
  logic [CLOSE_W-1:0] close_entry [SLOTS];
  logic [SLOTS-1:0]   open_clk;
  logic [SLOTS-1:0]   close_clk;

  assign open_data = {open_epoch, open_code_phase, open_overruns};
  assign close_data = {close_intervals, close_short, close_res_invalid};

  // Gate each entry's clock. An entry is written once per slot, so a gate
  // costs far less than a hold multiplexer on every bit.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_entry
    olc_clock_gate u_open_gate (
      .clk      (clk),
      .enable   (open_write & (open_slot == 3'(slot))),
      .scan_en  (scan_en),
      .gated_clk(open_clk[slot])
    );

    olc_clock_gate u_close_gate (
      .clk      (clk),
      .enable   (close_write & (close_slot == 3'(slot))),
      .scan_en  (scan_en),
      .gated_clk(close_clk[slot])
    );

    logic [OPEN_W-1:0]  open_fields;
    logic [CLOSE_W-1:0] close_fields;

    always_ff @(posedge open_clk[slot]) begin
      open_fields <= open_data;
    end

    always_ff @(posedge close_clk[slot]) begin
      close_fields <= close_data;
    end

    assign open_entry[slot] = open_fields;
    assign close_entry[slot] = close_fields;
  end

  // read the slot being sent
  assign {first_epoch, first_code_phase, overruns} = open_entry[read_slot];
  assign {intervals, short, res_invalid} = close_entry[read_slot];

endmodule
