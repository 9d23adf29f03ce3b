// Testbench shared state
package olc_tb_pkg;

  import olc_pkg::*;

  // ring map
  localparam int NODES = 5;
  localparam int BROADCAST = 7;
  localparam int RING_LATENCY = 2 * NODES;
  localparam logic [31:0] TOP_ID = 32'h4F4C4301;

  localparam int OP_NONE = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_RESERVED = 3;

  localparam int TOP_STATUS = 8'h01;
  localparam int TOP_EPOCH_COUNT = 8'h02;
  localparam int TOP_EPOCH_IGNORED = 8'h03;
  localparam int TOP_COMMIT = 8'h04;
  localparam int TOP_MODEL = 8'h10;
  localparam int MODEL_DELAY = 12;

  localparam int CHAN_ID = 8'h00;
  localparam int CHAN_CTRL = 8'h01;
  localparam int CHAN_SLOT_LEN = 8'h02;
  localparam int CHAN_CAR_PHASE = 8'h03;
  localparam int CHAN_CODE_PHASE = 8'h04;
  localparam int CHAN_G1_STATE = 8'h05;
  localparam int CHAN_G2_STATE = 8'h06;
  localparam int CHAN_G1_INIT = 8'h07;
  localparam int CHAN_G2_INIT = 8'h08;
  localparam int CHAN_G1_TAPS = 8'h09;
  localparam int CHAN_G2_TAPS = 8'h0A;
  localparam int CHAN_CODE_LEN = 8'h0B;
  localparam int CHAN_CHIP_INDEX = 8'h0C;
  localparam int CHAN_STATUS = 8'h10;
  localparam int CHAN_RECORDS = 8'h11;

  // A COMMIT frame reaches the clk domain within this many clk cycles of its header.
  localparam int COMMIT_LATE = 150;

  // A COMMIT header this many clk cycles inside rst_n finds every channel crossing held, and one this many
  // cycles before the clk domain runs again has passed every node.
  localparam int HELD_AFTER_FALL = 60;
  localparam int HELD_BEFORE_RUN = 120;

  // committed sets
  typedef struct packed {
    logic        enable;
    logic [10:0] slot_len;
    logic [31:0] car_phase;
    logic [31:0] code_phase;
    logic [9:0]  g1_state;
    logic [9:0]  g2_state;
    logic [9:0]  g1_init;
    logic [9:0]  g2_init;
    logic [9:0]  g1_taps;
    logic [9:0]  g2_taps;
    logic [9:0]  code_len;
    logic [9:0]  chip_index;
  } chan_cfg_t;

  typedef struct packed {
    logic [67:0] car_r;
    logic [36:0] car_d;
    logic [12:0] car_a;
    logic [67:0] code_r;
    logic [36:0] code_d;
    logic [12:0] code_a;
    logic [8:0]  delay;
  } model_cfg_t;

  typedef struct {
    longint      post_edge;
    longint      post_ring_edge;
    logic [31:0] count_at_post;
    logic [3:0]  mask;
    logic [27:0] target;
    chan_cfg_t   chan [4];
    model_cfg_t  model [4];
    bit          dropped;
    bit          cut;
    bit          held;
  } commit_t;

  // expected record bookkeeping
  typedef struct {
    longint close_edge;
    int     overruns_before_close;
    int     seq;
  } record_info_t;

  // failure count and messages
  int errors = 0;
  int bench_errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR: %s", message);
  endfunction

  function automatic void bench_fault(string message);
    bench_errors++;
    errors++;
    $display("ERROR (bench): %s", message);
  endfunction

  // clk-domain time, kept by the reference
  longint clk_edge = 0;
  longint clk_t0_edge = -1;
  bit     clk_active = 0;
  longint last_epoch_edge = -1;
  longint accepted_total = 0;
  longint clk_reset_fall_edge = -1;

  // ring-domain time, kept by the ring model
  longint ring_edge = 0;
  longint ring_t0_edge = -1;
  bit     ring_active = 0;
  longint ring_reset_release_edge = -1;

  // status as the clk domain holds it
  logic [31:0] st_epoch_count = 0;
  logic [15:0] st_epoch_ignored = 0;
  logic        st_pending = 0;
  logic        st_late = 0;
  logic        st_replaced = 0;
  logic        st_dropped = 0;
  logic        st_long_interval = 0;
  logic [3:0]  st_filled = 0;
  logic [3:0]  st_running = 0;
  logic [15:0] st_overruns [4] = '{default: 0};
  logic [15:0] st_records [4] = '{default: 0};
  logic [3:0]  st_stage_missed = 0;
  logic [3:0]  st_stage_unknown = 0;
  logic [3:0]  st_res_invalid = 0;

  // commits posted by the ring model, taken by the reference
  commit_t commit_posts [$];
  commit_t unresolved [$];

  // expected records per channel, filled by the reference or a replay file
  logic [63:0]  expected_words [4][$];
  record_info_t expected_info [4][$];
  int           records_received [4] = '{default: 0};
  bit           record_partial [4] = '{default: 0};
  longint       overrun_edges [4][$];
  bit           expected_from_file = 0;
  bit           readout_unchecked = 0;

  logic [63:0]  last_record [4][LAGS + 1];

  // readout control
  int  ready_percent = 100;
  bit  ready_hold = 0;
  bit  ready_held = 0;
  int  stall_min = 0;
  int  stall_max = 0;
  int  stall_per_mille = 0;

  // channel chips, for code-modulated stimulus
  bit chip_now [4] = '{default: 0};
  bit chip_history [4][128] = '{default: '{default: 0}};

  // rotator table
  function automatic int table_cos(int index);
    real angle;
    real value;
    angle = 2.0 * 3.14159265358979323846 * (real'(index) + 0.5) / 32.0;
    value = 21.0 * $cos(angle);
    return (value >= 0.0) ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
  endfunction

  function automatic int table_sin(int index);
    real angle;
    real value;
    angle = 2.0 * 3.14159265358979323846 * (real'(index) + 0.5) / 32.0;
    value = 21.0 * $sin(angle);
    return (value >= 0.0) ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
  endfunction

  function automatic int saturate15(int value);
    if (value > 15) return 15;
    if (value < -15) return -15;
    return value;
  endfunction

  // LFSR step
  function automatic logic [9:0] lfsr_step(logic [9:0] state, logic [9:0] taps);
    return {state[8:0], ^(state & taps)};
  endfunction

  // register storage rules
  function automatic bit top_writable(int addr);
    int k;
    if (addr == TOP_COMMIT) return 1;
    if (addr < TOP_MODEL || addr >= TOP_MODEL + 64) return 0;
    k = addr & 15;
    return k <= MODEL_DELAY;
  endfunction

  function automatic logic [31:0] top_store(int addr, logic [31:0] data);
    int k;
    logic [8:0] delay;
    if (addr == TOP_COMMIT) return data;
    k = (addr & 15) % 6;
    if ((addr & 15) == MODEL_DELAY) begin
      delay = data[8:0];
      return (delay > 9'd510) ? 32'd510 : {23'd0, delay};
    end
    case (k)
      2: return {28'd0, data[3:0]};
      4: return {27'd0, data[4:0]};
      5: return {19'd0, data[12:0]};
      default: return data;
    endcase
  endfunction

  function automatic bit chan_writable(int addr);
    return addr >= CHAN_CTRL && addr <= CHAN_CHIP_INDEX;
  endfunction

  function automatic logic [31:0] chan_store(int addr, logic [31:0] data);
    logic [10:0] slots;
    case (addr)
      CHAN_CTRL: return {31'd0, data[0]};
      CHAN_SLOT_LEN: begin
        slots = data[10:0];
        if (slots == 0) slots = 1;
        if (slots > 11'd1024) slots = 11'd1024;
        return {21'd0, slots};
      end
      CHAN_CAR_PHASE, CHAN_CODE_PHASE: return data;
      CHAN_CODE_LEN: return (data[9:0] == 0) ? 32'd1 : {22'd0, data[9:0]};
      default: return {22'd0, data[9:0]};
    endcase
  endfunction

  function automatic logic [31:0] chan_default(int addr);
    return (addr == CHAN_SLOT_LEN || addr == CHAN_CODE_LEN) ? 32'd1 : 32'd0;
  endfunction

  // Values with bits above a clamped field are read two ways by the register table, so the bench never writes them.
  function automatic bit store_is_ambiguous(int node, int addr, logic [31:0] data);
    if (data == 32'hFFFF_FFFF) return 0;
    if (node == 0 && addr >= TOP_MODEL && addr < TOP_MODEL + 64 && (addr & 15) == MODEL_DELAY) return data[31:9] != 0;
    if (node >= 1 && node <= 4 && addr == CHAN_SLOT_LEN) return data[31:11] != 0;
    if (node >= 1 && node <= 4 && addr == CHAN_CODE_LEN) return data[31:10] != 0;
    return 0;
  endfunction

  // committed sets from register images
  function automatic chan_cfg_t chan_cfg_of(logic [31:0] regs [16]);
    chan_cfg_t cfg;
    cfg.enable = regs[CHAN_CTRL][0];
    cfg.slot_len = regs[CHAN_SLOT_LEN][10:0];
    cfg.car_phase = regs[CHAN_CAR_PHASE];
    cfg.code_phase = regs[CHAN_CODE_PHASE];
    cfg.g1_state = regs[CHAN_G1_STATE][9:0];
    cfg.g2_state = regs[CHAN_G2_STATE][9:0];
    cfg.g1_init = regs[CHAN_G1_INIT][9:0];
    cfg.g2_init = regs[CHAN_G2_INIT][9:0];
    cfg.g1_taps = regs[CHAN_G1_TAPS][9:0];
    cfg.g2_taps = regs[CHAN_G2_TAPS][9:0];
    cfg.code_len = regs[CHAN_CODE_LEN][9:0];
    cfg.chip_index = regs[CHAN_CHIP_INDEX][9:0];
    return cfg;
  endfunction

  function automatic model_cfg_t model_cfg_of(logic [31:0] regs [16]);
    model_cfg_t cfg;
    cfg.car_r = {regs[2][3:0], regs[1], regs[0]};
    cfg.car_d = {regs[4][4:0], regs[3]};
    cfg.car_a = regs[5][12:0];
    cfg.code_r = {regs[8][3:0], regs[7], regs[6]};
    cfg.code_d = {regs[10][4:0], regs[9]};
    cfg.code_a = regs[11][12:0];
    cfg.delay = regs[MODEL_DELAY][8:0];
    return cfg;
  endfunction

  // commit acceptance: (target - count) mod 2^28 in 1 to 2^27 - 1
  function automatic bit commit_ahead(logic [27:0] target, logic [31:0] count);
    logic [27:0] distance;
    distance = target - count[27:0];
    return distance != 0 && distance < 28'h800_0000;
  endfunction

  // header fields
  function automatic string header_text(logic [63:0] word);
    return $sformatf("chan %0d slot %0d intervals %0d seq %0d first_epoch %0d code %0d/%0d overruns %0d flags %b",
                     word[63:62], word[61:59], word[58:48], word[47:40], word[39:24], word[23:14], word[13:8],
                     word[7:4], word[3:0]);
  endfunction

endpackage
