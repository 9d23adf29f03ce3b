// Katahdin-OLC top-level testbench
module olc_tb;

  import olc_pkg::*;
  import olc_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // clocks and resets
  real  period_ns = 8.51;
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  // front end and tracking
  logic [7:0]  smp_data = 0;
  logic        smp_valid = 0;
  logic        smp_epoch = 0;
  logic [23:0] res_data [4] = '{default: 0};
  logic        res_valid [4] = '{default: 0};

  // readout and ring
  logic [63:0] rdo_data;
  logic        rdo_valid;
  logic        rdo_ready;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [SCAN_CHAINS-1:0] scan_out;

  olc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ({SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .smp_epoch      (smp_epoch),
    .res0_data      (res_data[0]),
    .res0_valid     (res_valid[0]),
    .res1_data      (res_data[1]),
    .res1_valid     (res_valid[1]),
    .res2_data      (res_data[2]),
    .res2_valid     (res_valid[2]),
    .res3_data      (res_data[3]),
    .res3_valid     (res_valid[3]),
    .rdo_data       (rdo_data),
    .rdo_valid      (rdo_valid),
    .rdo_ready      (rdo_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  olc_ref u_ref (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .smp_epoch (smp_epoch),
    .res_data  (res_data),
    .res_valid (res_valid)
  );

  olc_ring_bfm u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  olc_rdo_sink u_sink (
    .clk       (clk),
    .rst_n     (rst_n),
    .rdo_data  (rdo_data),
    .rdo_valid (rdo_valid),
    .rdo_ready (rdo_ready)
  );

  // Start both clocks; ring_clk gets an offset unrelated to the clk period.
  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #3.7183;
        forever #12.5 ring_clk = ~ring_clk;
      end
    join_none
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [7:0]  smp;
    logic        valid;
    logic        epoch;
    logic [23:0] res0;
    logic        valid0;
    logic [23:0] res1;
    logic        valid1;
    logic [23:0] res2;
    logic        valid2;
    logic [23:0] res3;
    logic        valid3;
  } stimulus_line_t;

  localparam int MODE_RANDOM = 0;
  localparam int MODE_PATTERN = 1;
  localparam int MODE_REPLAY = 2;

  int     sample_mode = MODE_RANDOM;
  int     valid_percent = 100;
  int     gap_percent = 0;
  int     gap_left = 0;
  int     residual_percent [4] = '{default: 50};
  int     residual_span [4] = '{default: 24};
  longint epoch_next = -1;
  int     epoch_min = 950;
  int     epoch_max = 1050;
  longint extra_strobes [$];
  longint residual_pokes [$];
  int     pattern_chan = 0;
  int     pattern_lag = 0;
  bit     inputs_random = 0;

  stimulus_line_t replay_lines [$];
  longint         replay_start = -1;
  longint         samples_taken = 0;
  longint         cycles_taken = 0;

  // Drive the inputs for the next clk edge.
  always @(posedge clk) begin
    longint edge_next;
    #1;
    edge_next = clk_edge + 1;
    if (clk_active && smp_valid) samples_taken++;
    if (clk_active) cycles_taken++;

    if (sample_mode == MODE_REPLAY && replay_start >= 0 && edge_next >= replay_start) begin
      longint line;
      line = edge_next - replay_start;
      if (line < replay_lines.size()) begin
        smp_data = replay_lines[line].smp;
        smp_valid = replay_lines[line].valid;
        smp_epoch = replay_lines[line].epoch;
        res_data[0] = replay_lines[line].res0;
        res_valid[0] = replay_lines[line].valid0;
        res_data[1] = replay_lines[line].res1;
        res_valid[1] = replay_lines[line].valid1;
        res_data[2] = replay_lines[line].res2;
        res_valid[2] = replay_lines[line].valid2;
        res_data[3] = replay_lines[line].res3;
        res_valid[3] = replay_lines[line].valid3;
      end else begin
        smp_valid = 0;
        smp_epoch = 0;
        for (int c = 0; c < 4; c++) res_valid[c] = 0;
      end
    end else if (inputs_random) begin
      smp_data = 8'($urandom);
      smp_valid = 1'($urandom);
      smp_epoch = 1'($urandom);
      for (int c = 0; c < 4; c++) begin
        res_data[c] = 24'($urandom);
        res_valid[c] = 1'($urandom);
      end
    end else begin
      // samples and gaps
      if (gap_left > 0) begin
        gap_left--;
        smp_valid = 0;
      end else if (gap_percent > 0 && $urandom_range(999) < gap_percent) begin
        gap_left = $urandom_range(60, 20);
        smp_valid = 0;
      end else begin
        smp_valid = $urandom_range(99) < valid_percent;
      end
      if (sample_mode == MODE_PATTERN) begin
        bit chip;
        chip = chip_history[pattern_chan][(edge_next - pattern_lag) & 127];
        smp_data = {chip ? 4'b1001 : 4'b0111, 4'($urandom_range(1)) - 4'd0};
      end else begin
        smp_data = 8'($urandom);
      end

      // epoch strobes
      smp_epoch = 0;
      if (epoch_next >= 0 && edge_next >= epoch_next) begin
        smp_epoch = 1;
        epoch_next = edge_next + $urandom_range(epoch_max, epoch_min);
      end
      while (extra_strobes.size() > 0 && extra_strobes[0] < edge_next) void'(extra_strobes.pop_front());
      if (extra_strobes.size() > 0 && extra_strobes[0] == edge_next) begin
        smp_epoch = 1;
        void'(extra_strobes.pop_front());
      end

      // residuals
      for (int c = 0; c < 4; c++) begin
        res_valid[c] = $urandom_range(99) < residual_percent[c];
        if (residual_span[c] >= 24) res_data[c] = 24'($urandom);
        else if (residual_span[c] == 0) res_data[c] = 0;
        else res_data[c] = 24'($signed(24'($urandom) >>> (24 - residual_span[c])));
      end
      while (residual_pokes.size() > 0 && residual_pokes[0] < edge_next) void'(residual_pokes.pop_front());
      if (residual_pokes.size() > 0 && residual_pokes[0] == edge_next) begin
        res_valid[0] = 1;
        res_data[0] = 24'h5A5A5A;
        void'(residual_pokes.pop_front());
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencing tasks
  // ---------------------------------------------------------------------------

  string test_name = "workload";
  chan_cfg_t  chan_setup [4];
  model_cfg_t model_setup [4];

  task automatic tick();
    @(posedge clk);
    #0.5;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  task automatic wait_until_edge(longint cycle);
    while (clk_edge < cycle) tick();
  endtask

  // Wait for a number of accepted epochs.
  task automatic wait_epochs(int count);
    longint goal;
    goal = accepted_total + count;
    while (accepted_total < goal) tick();
  endtask

  // Schedule the next strobe some cycles from now.
  task automatic epochs_every(int first, int minimum, int maximum);
    epoch_min = minimum;
    epoch_max = maximum;
    epoch_next = clk_edge + 1 + first;
  endtask

  task automatic epochs_off();
    epoch_next = -1;
  endtask

  // Hold rst_n low for a number of clk cycles; return with edge 0 next.
  task automatic clk_reset(int length = 16);
    @(posedge clk);
    #0.5;
    rst_n = 0;
    repeat (length) @(posedge clk);
    #0.5;
    rst_n = 1;
  endtask

  // Hold ring_rst_n low for a number of ring_clk cycles; return with edge 0 next.
  task automatic ring_reset(int length = 8);
    @(posedge ring_clk);
    #2;
    ring_rst_n = 0;
    repeat (length) @(posedge ring_clk);
    #2;
    ring_rst_n = 1;
  endtask

  // Apply both resets at their minimum lengths and wait until both domains run.
  task automatic start();
    rst_n = 0;
    ring_rst_n = 0;
    fork
      begin
        @(posedge clk);
        #0.5;
        repeat (16) @(posedge clk);
        #0.5;
        rst_n = 1;
      end
      begin
        @(posedge ring_clk);
        #2;
        repeat (8) @(posedge ring_clk);
        #2;
        ring_rst_n = 1;
      end
    join
    while (!clk_active || !ring_active) tick();
    $display("[%t] both domains out of reset (clk edge %0d, ring edge %0d)", $realtime, clk_t0_edge, ring_t0_edge);
  endtask

  // Random channel set.
  function automatic chan_cfg_t random_chan(int slots, bit enable = 1);
    chan_cfg_t cfg;
    cfg.enable = enable;
    cfg.slot_len = 11'(slots);
    cfg.car_phase = $urandom;
    cfg.code_phase = $urandom;
    cfg.g1_state = 10'($urandom) | 10'h001;
    cfg.g2_state = 10'($urandom) | 10'h200;
    cfg.g1_init = 10'($urandom) | 10'h010;
    cfg.g2_init = 10'($urandom) | 10'h100;
    cfg.g1_taps = 10'($urandom) | 10'h200;
    cfg.g2_taps = 10'($urandom) | 10'h201;
    cfg.code_len = ($urandom_range(3) == 0) ? 10'($urandom_range(40, 2)) : 10'($urandom_range(1023, 100));
    cfg.chip_index = 10'($urandom_range(int'(cfg.code_len) - 1));
    return cfg;
  endfunction

  // Random model set with a given delay.
  function automatic model_cfg_t random_model(int delay);
    model_cfg_t cfg;
    cfg.car_r = {4'($urandom), 32'($urandom), 32'($urandom)};
    cfg.car_d = {5'($urandom), 32'($urandom)};
    cfg.car_a = 13'($urandom);
    cfg.code_r = {4'($urandom), 32'($urandom), 32'($urandom)};
    cfg.code_d = {5'($urandom), 32'($urandom)};
    cfg.code_a = 13'($urandom);
    cfg.delay = 9'(delay);
    return cfg;
  endfunction

  // Coefficients whose rounded rate stays at one value for six ticks. At ticks 2 and 3 the sum r_j + 2^27 sits
  // exactly on a rounding step (low) or one below the next step (high), so that an error of any size in r, d or
  // a, downwards for low and upwards for high, changes the rate there by at least one LSB.
  function automatic void boundary_rate(logic [39:0] rate, bit high, int change, output logic [67:0] r,
                                        output logic [36:0] d, output logic [12:0] a);
    logic [67:0] base;
    base = {rate, 28'd0} - 68'h800_0000;
    if (high) begin
      r = base + 68'hFFF_FFFF - 68'(3 * change);
      d = 37'(2 * change);
      a = -13'(change);
    end else begin
      r = base + 68'(3 * change);
      d = -37'(2 * change);
      a = 13'(change);
    end
  endfunction

  // Write a channel's registers and its model registers.
  task automatic write_setup(int c, chan_cfg_t cfg, model_cfg_t model);
    int base;
    u_ring.write(c + 1, CHAN_CTRL, {31'd0, cfg.enable});
    u_ring.write(c + 1, CHAN_SLOT_LEN, {21'd0, cfg.slot_len});
    u_ring.write(c + 1, CHAN_CAR_PHASE, cfg.car_phase);
    u_ring.write(c + 1, CHAN_CODE_PHASE, cfg.code_phase);
    u_ring.write(c + 1, CHAN_G1_STATE, {22'd0, cfg.g1_state});
    u_ring.write(c + 1, CHAN_G2_STATE, {22'd0, cfg.g2_state});
    u_ring.write(c + 1, CHAN_G1_INIT, {22'd0, cfg.g1_init});
    u_ring.write(c + 1, CHAN_G2_INIT, {22'd0, cfg.g2_init});
    u_ring.write(c + 1, CHAN_G1_TAPS, {22'd0, cfg.g1_taps});
    u_ring.write(c + 1, CHAN_G2_TAPS, {22'd0, cfg.g2_taps});
    u_ring.write(c + 1, CHAN_CODE_LEN, {22'd0, cfg.code_len});
    u_ring.write(c + 1, CHAN_CHIP_INDEX, {22'd0, cfg.chip_index});
    base = TOP_MODEL + 16 * c;
    u_ring.write(0, base + 0, model.car_r[31:0]);
    u_ring.write(0, base + 1, model.car_r[63:32]);
    u_ring.write(0, base + 2, {28'd0, model.car_r[67:64]});
    u_ring.write(0, base + 3, model.car_d[31:0]);
    u_ring.write(0, base + 4, {27'd0, model.car_d[36:32]});
    u_ring.write(0, base + 5, {19'd0, model.car_a});
    u_ring.write(0, base + 6, model.code_r[31:0]);
    u_ring.write(0, base + 7, model.code_r[63:32]);
    u_ring.write(0, base + 8, {28'd0, model.code_r[67:64]});
    u_ring.write(0, base + 9, model.code_d[31:0]);
    u_ring.write(0, base + 10, {27'd0, model.code_d[36:32]});
    u_ring.write(0, base + 11, {19'd0, model.code_a});
    u_ring.write(0, base + MODEL_DELAY, {23'd0, model.delay});
    chan_setup[c] = cfg;
    model_setup[c] = model;
  endtask

  // Write the registers that make a channel run differently; the rest keep their reset values.
  task automatic write_short_setup(int c, int slots);
    int base;
    base = TOP_MODEL + 16 * c;
    u_ring.write(c + 1, CHAN_CTRL, 32'd1);
    u_ring.write(c + 1, CHAN_SLOT_LEN, 32'(slots));
    u_ring.write(c + 1, CHAN_CAR_PHASE, $urandom);
    u_ring.write(c + 1, CHAN_CODE_PHASE, $urandom);
    u_ring.write(c + 1, CHAN_G1_STATE, $urandom_range(1023, 1));
    u_ring.write(c + 1, CHAN_G2_STATE, $urandom_range(1023, 1));
    u_ring.write(c + 1, CHAN_G1_TAPS, 32'h204);
    u_ring.write(c + 1, CHAN_G2_TAPS, 32'h3A6);
    u_ring.write(c + 1, CHAN_CODE_LEN, 32'd1023);
    u_ring.write(0, base + 1, $urandom);
    u_ring.write(0, base + 7, $urandom);
    u_ring.write(0, base + MODEL_DELAY, $urandom_range(510));
  endtask

  // Commit the shadows of the named channels to the epoch a number of epochs ahead.
  task automatic commit(logic [3:0] mask, int ahead, bit back_to_back = 0, int node = 0);
    logic [27:0] target;
    if (!back_to_back) u_ring.wait_idle();
    if (!back_to_back) begin
      while ((last_epoch_edge >= 0 && clk_edge - last_epoch_edge < 30) ||
             (epoch_next >= 0 && epoch_next - clk_edge < 260) ||
             (extra_strobes.size() > 0 && extra_strobes[0] - clk_edge < 260)) tick();
    end
    target = 28'(st_epoch_count + 32'(ahead));
    $display("[%t] commit mask %b to epoch %0d (now %0d)", $realtime, mask, target, st_epoch_count);
    u_ring.write(node, TOP_COMMIT, {mask, target});
    if (!back_to_back) u_ring.wait_idle();
  endtask

  // Wait until every record due has arrived, then make sure no word follows.
  task automatic drain(int quiet = 400);
    int waited;
    bit busy;
    waited = 0;
    busy = 1;
    while (busy) begin
      busy = 0;
      for (int c = 0; c < 4; c++) if (expected_words[c].size() > 0 || record_partial[c]) busy = 1;
      if (!busy) break;
      tick();
      waited++;
      if (waited > 40000) begin
        for (int c = 0; c < 4; c++)
          if (expected_words[c].size() > 0)
            fail($sformatf("channel %0d: %0d record words never arrived", c, expected_words[c].size()));
        break;
      end
    end
    wait_cycles(quiet);
  endtask

  // Stop strobes until reads of changing registers are safe.
  task automatic hold_epochs_for_reads(output longint resume_gap);
    resume_gap = (epoch_next >= 0) ? epoch_next - clk_edge : -1;
    epochs_off();
    drain(0);
    while (last_epoch_edge >= 0 && clk_edge - last_epoch_edge < LAGS + 150) tick();
    while (commit_posts.size() > 0) tick();
    wait_cycles(60);
  endtask

  // Read and check every status register.
  task automatic check_status();
    logic [31:0] value;
    longint gap;
    hold_epochs_for_reads(gap);
    u_ring.read(0, TOP_STATUS, value);
    u_ring.read(0, TOP_EPOCH_COUNT, value);
    u_ring.read(0, TOP_EPOCH_IGNORED, value);
    for (int c = 0; c < 4; c++) begin
      u_ring.read(c + 1, CHAN_STATUS, value);
      u_ring.read(c + 1, CHAN_RECORDS, value);
    end
    $display("[%t] status: epochs %0d ignored %0d records %0d %0d %0d %0d overruns %0d %0d %0d %0d", $realtime,
             st_epoch_count, st_epoch_ignored, st_records[0], st_records[1], st_records[2], st_records[3],
             st_overruns[0], st_overruns[1], st_overruns[2], st_overruns[3]);
    if (gap >= 0) epochs_every(300, epoch_min, epoch_max);
  endtask

  // Enable every channel with random sets.
  task automatic start_channels(int slots [4], int delays [4], int ahead = 2);
    for (int c = 0; c < 4; c++) write_setup(c, random_chan(slots[c]), random_model(delays[c]));
    commit(4'hF, ahead);
  endtask

  // Hold the readout at a record boundary.
  task automatic hold_readout();
    ready_hold = 1;
    while (!ready_held) tick();
  endtask

  task automatic release_readout(int percent = 100);
    ready_hold = 0;
    ready_percent = percent;
  endtask

  // Wait for a commit's target epoch to pass.
  task automatic wait_load(logic [27:0] target);
    while (st_epoch_count[27:0] != target) tick();
  endtask

  // Resolve a commit that a reset may have cut, from the top's STATUS.
  task automatic resolve_cut_commit();
    logic [31:0] status;
    if (unresolved.size() == 0) return;
    while (commit_posts.size() > 0) tick();
    u_ring.wait_edges(24);
    u_ring.read(0, TOP_STATUS, status, 0);
    u_ref.resolve_commit(status);
  endtask

  // Peak of the last record of a channel, by |I| + |Q|.
  function automatic int peak_lag(int c);
    longint best;
    int lag;
    best = -1;
    lag = -1;
    for (int k = 0; k < LAGS; k++) begin
      longint i_part;
      longint q_part;
      i_part = $signed(last_record[c][k + 1][63:32]);
      q_part = $signed(last_record[c][k + 1][31:0]);
      if (i_part < 0) i_part = -i_part;
      if (q_part < 0) q_part = -q_part;
      if (i_part + q_part > best) begin
        best = i_part + q_part;
        lag = k;
      end
    end
    return lag;
  endfunction

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // Sustained traffic on all four channels with random rdo_ready.
  task automatic test_workload();
    int slots [4] = '{1, 2, 1, 3};
    int delays [4];
    logic [27:0] target;
    longint first_cycles;
    longint first_samples;
    longint last_cycles;
    longint last_samples;
    real rate;

    for (int c = 0; c < 4; c++) delays[c] = $urandom_range(510);
    start();
    residual_percent = '{60, 60, 60, 60};
    ready_percent = 70;
    epochs_every(300, 950, 1050);
    start_channels(slots, delays);
    target = 28'(st_epoch_count + 2);
    wait_load(target);
    #0.5;
    first_cycles = cycles_taken;
    first_samples = samples_taken;
    $display("[%t] workload: channels loaded at epoch %0d", $realtime, target);
    for (int e = 0; e < 12; e++) begin
      wait_epochs(1);
      $display("[%t] workload: epoch %0d, records checked %0d", $realtime, st_epoch_count, u_sink.records_total);
    end
    last_cycles = cycles_taken;
    last_samples = samples_taken;
    epochs_off();
    drain();
    // Count samples and cycles in the same process, so both cover the same edges.
    rate = real'(last_samples - first_samples) / (real'(last_cycles - first_cycles) * period_ns / 1000.0);
    $display("workload: %0d samples in %0d cycles, every record checked (%0d records)", last_samples - first_samples,
             last_cycles - first_cycles, u_sink.records_total);
    $display("FIGURE sample_rate_msps %.3f", rate);
    check_status();
  endtask

  // Read a replay case's stimulus.
  task automatic load_replay(string name, output int lines, output bit ok);
    int fd;
    int got;
    stimulus_line_t line;
    string path;
    ok = 1;
    lines = 0;

    // stimulus
    path = {"tests/cases/replay/", name, "/stimulus.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      ok = 0;
      return;
    end
    replay_lines.delete();
    while (!$feof(fd)) begin
      int smp, valid, epoch, v0, v1, v2, v3;
      logic [23:0] r0, r1, r2, r3;
      got = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h\n", smp, valid, epoch, r0, v0, r1, v1, r2, v2, r3, v3);
      if (got == 11) begin
        line = {8'(smp), 1'(valid), 1'(epoch), r0, 1'(v0), r1, 1'(v1), r2, 1'(v2), r3, 1'(v3)};
        replay_lines.push_back(line);
      end else if (got > 0) begin
        fail($sformatf("%s: line %0d does not parse", path, replay_lines.size() + 1));
        ok = 0;
        break;
      end else begin
        break;
      end
    end
    $fclose(fd);
    lines = replay_lines.size();
    if (lines == 0) begin
      fail($sformatf("%s holds no stimulus", path));
      ok = 0;
    end
  endtask

  // Read a replay case's records into the expected queues.
  task automatic load_expected(string name, output bit ok);
    int fd;
    int got;
    int chan;
    logic [63:0] word;
    string path;
    int count;
    ok = 1;
    path = {"tests/cases/replay/", name, "/expected.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      ok = 0;
      return;
    end
    count = 0;
    while (!$feof(fd)) begin
      got = $fscanf(fd, "%h %h\n", chan, word);
      if (got == 2 && chan >= 0 && chan < 4) begin
        if (expected_words[chan].size() % (LAGS + 1) == 0) begin
          record_info_t info;
          info.close_edge = 64'h7FFF_FFFF_FFFF_FFFF;
          info.overruns_before_close = 0;
          info.seq = expected_words[chan].size() / (LAGS + 1);
          expected_info[chan].push_back(info);
        end
        expected_words[chan].push_back(word);
        count++;
      end else if (got > 0) begin
        fail($sformatf("%s: line %0d does not parse", path, count + 1));
        ok = 0;
        break;
      end else begin
        break;
      end
    end
    $fclose(fd);
    for (int c = 0; c < 4; c++)
      if (expected_words[c].size() % (LAGS + 1) != 0) begin
        fail($sformatf("%s: channel %0d has %0d words, not whole records of %0d", path, c, expected_words[c].size(), LAGS + 1));
        ok = 0;
      end
    if (count == 0) begin
      fail($sformatf("%s holds no records", path));
      ok = 0;
    end
  endtask

  // Queue a replay case's ring writes, the first in the given ring edge.
  task automatic queue_replay_config(string name, longint first_edge, output int frames, output bit ok);
    int fd;
    int got;
    int node;
    int addr;
    logic [31:0] data;
    string path;
    ok = 1;
    frames = 0;
    path = {"tests/cases/replay/", name, "/config.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      ok = 0;
      return;
    end
    while (!$feof(fd)) begin
      got = $fscanf(fd, "%h %h %h\n", node, addr, data);
      if (got == 3) begin
        void'(u_ring.queue_frame(OP_WRITE, node, addr, data, 6, (frames == 0) ? first_edge : -1, 0, 1));
        frames++;
      end else if (got > 0) begin
        fail($sformatf("%s: line %0d does not parse", path, frames + 1));
        ok = 0;
        break;
      end else begin
        break;
      end
    end
    $fclose(fd);
    if (frames == 0) begin
      fail($sformatf("%s holds no frames", path));
      ok = 0;
    end
  endtask

  // Replay the model's vectors and compare every record word.
  task automatic test_replay();
    string cases [4] = '{"basic", "one_epoch_slots", "delays", "peak"};
    string check;
    bit reference_only;
    longint ring_release;
    reference_only = $value$plusargs("check=%s", check) && check == "reference";
    sample_mode = MODE_REPLAY;
    expected_from_file = 1;
    u_ref.to_expected = 0;
    foreach (cases[i]) begin
      int lines;
      int frames;
      int differ;
      bit ok;
      bit ok_expected;
      bit ok_config;
      $display("[%t] replay %s", $realtime, cases[i]);
      load_replay(cases[i], lines, ok);
      if (!ok) return;

      // both resets end together; frames and samples start in their first accepted cycles
      replay_start = -1;
      rst_n = 0;
      ring_rst_n = 0;
      fork
        begin
          @(posedge clk);
          #0.5;
          repeat (16) @(posedge clk);
          @(posedge clk);
          #0.5;
          rst_n = 1;
          replay_start = clk_edge + 4;
        end
        begin
          @(posedge ring_clk);
          #2;
          repeat (8) @(posedge ring_clk);
          #2;
          ring_rst_n = 1;
          ring_release = ring_edge + 1;
        end
      join
      tick();
      load_expected(cases[i], ok_expected);
      queue_replay_config(cases[i], ring_release + 3, frames, ok_config);
      if (!ok_expected || !ok_config) return;
      for (int c = 0; c < 4; c++) u_ref.reference_words[c].delete();
      ready_percent = 80;
      $display("[%t] replay %s: %0d cycles, %0d frames, %0d record words", $realtime, cases[i], lines, frames,
               expected_words[0].size() + expected_words[1].size() + expected_words[2].size() + expected_words[3].size());

      if (reference_only) begin
        // Compare this bench's reference with the model's records instead of the design.
        logic [63:0] file_words [4][$];
        readout_unchecked = 1;
        for (int c = 0; c < 4; c++) begin
          file_words[c] = expected_words[c];
          expected_words[c].delete();
          expected_info[c].delete();
        end
        wait_until_edge(replay_start + lines + 200);
        differ = 0;
        for (int c = 0; c < 4; c++) begin
          if (file_words[c].size() != u_ref.reference_words[c].size())
            fail($sformatf("%s: channel %0d: reference made %0d words, the file holds %0d", cases[i], c,
                           u_ref.reference_words[c].size(), file_words[c].size()));
          for (int w = 0; w < file_words[c].size() && w < u_ref.reference_words[c].size(); w++) begin
            if (file_words[c][w] != u_ref.reference_words[c][w]) begin
              differ++;
              if (differ <= 10)
                fail($sformatf("%s: channel %0d word %0d (record %0d, word %0d): reference %h, file %h", cases[i], c, w,
                               w / (LAGS + 1), w % (LAGS + 1), u_ref.reference_words[c][w], file_words[c][w]));
            end
          end
        end
        $display("[%t] replay %s: reference against the file: %0d words differ", $realtime, cases[i], differ);
      end else begin
        wait_until_edge(replay_start + lines);
        drain();
        $display("[%t] replay %s: %0d records checked so far", $realtime, cases[i], u_sink.records_total);
      end
    end
  endtask

  // Residual delays 0, 1, 2 and 510, changed by commits, and residual gaps.
  task automatic test_delays();
    int slots [4] = '{1, 1, 1, 1};
    int delays [4] = '{0, 1, 2, 510};
    int order [3][4] = '{'{510, 0, 2, 1}, '{1, 510, 0, 2}, '{2, 1, 510, 0}};
    logic [27:0] target;
    logic [31:0] value;
    longint t0;

    start();
    residual_percent = '{95, 95, 95, 95};
    ready_percent = 85;
    epochs_every(300, 950, 1050);
    start_channels(slots, delays);
    target = 28'(st_epoch_count + 2);
    wait_load(target);
    wait_epochs(3);

    foreach (order[step]) begin
      for (int c = 0; c < 4; c++) begin
        model_cfg_t model;
        model = model_setup[c];
        model.delay = 9'(order[step][c]);
        write_setup(c, random_chan(1 + step), model);
      end
      commit(4'hF, 2);
      $display("[%t] delays: step %0d, delays %0d %0d %0d %0d", $realtime, step, order[step][0], order[step][1],
               order[step][2], order[step][3]);
      wait_epochs(1);

      // residual gaps: one lane holds its last value for two epochs, then gets one rarely
      residual_percent[step] = 0;
      wait_epochs(2);
      residual_percent[step] = 3;
      wait_epochs(1);
      residual_percent[step] = 95;
    end
    check_status();

    // Code rate 2^38 and carrier rate 2^35 on zero residuals, so chips change every fourth sample and the rotator
    // index every sample. A phase of 0 puts every step exactly on the grid, where a rate one LSB low delays it at
    // once. A phase of 0xFFFFFFFF puts it 256 below, where a rate one LSB high moves it within 256 samples.
    $display("[%t] delays: model rates at rounding steps", $realtime);
    epochs_every(300, 950, 1050);
    residual_span = '{0, 0, 0, 0};
    residual_percent = '{100, 100, 100, 100};
    for (int phase = 0; phase < 2; phase++) begin
      int changes [4] = '{1000, 1500, 2034, 3001};
      for (int c = 0; c < 4; c++) begin
        chan_cfg_t cfg;
        model_cfg_t model;
        cfg = random_chan(1);
        cfg.code_len = 1023;
        cfg.g1_taps = 10'h204;
        cfg.g2_taps = 10'h3A6;
        cfg.code_phase = (phase == 0) ? 32'h0 : 32'hFFFF_FFFF;
        cfg.car_phase = (phase == 0) ? 32'hFFFF_FFFF : 32'h0;
        model = model_setup[c];
        boundary_rate(40'h40_0000_0000, phase == 1, changes[c], model.code_r, model.code_d, model.code_a);
        boundary_rate(40'h08_0000_0000, phase == 0, changes[3 - c], model.car_r, model.car_d, model.car_a);
        write_setup(c, cfg, model);
      end
      // Load at least five epochs after the previous load, so ticks 2 and 3 end inside its slots.
      while (phase == 1 && st_epoch_count < 32'(target) + 3) tick();
      commit(4'hF, 2);
      target = 28'(st_epoch_count + 2);
      wait_load(target);
      $display("[%t] delays: boundary rates loaded, %s", $realtime,
               (phase == 0) ? "code low, carrier high" : "code high, carrier low");
    end
    wait_epochs(5);
    epochs_off();
    drain();
    residual_span = '{24, 24, 24, 24};
    residual_percent = '{95, 95, 95, 95};

    // rst_n alone keeps the shadows; a commit right after it loads with every history not yet filled
    $display("[%t] delays: rst_n alone, then a commit before the histories fill", $realtime);
    for (int c = 0; c < 4; c++) u_ring.write(0, TOP_MODEL + 16 * c + MODEL_DELAY, 32'(510 - 50 * c));
    epochs_off();
    clk_reset();
    while (!clk_active) tick();
    t0 = clk_t0_edge;
    u_ring.write(0, TOP_COMMIT, {4'hF, 28'd1});
    u_ring.wait_idle();
    epoch_next = t0 + 300;
    epoch_min = 950;
    epoch_max = 1050;
    wait_until_edge(t0 + 400);
    u_ring.read(0, TOP_STATUS, value);
    wait_until_edge(t0 + 700);
    u_ring.read(0, TOP_STATUS, value);
    wait_epochs(3);
    epochs_off();
    drain();
    check_status();
  endtask

  // One-epoch slots, slot lengths, short slots and overrun.
  task automatic test_slots();
    int slots [4] = '{1, 1, 1, 1};
    int delays [4];
    logic [27:0] target;
    logic [31:0] value;

    for (int c = 0; c < 4; c++) delays[c] = $urandom_range(40);
    start();
    residual_percent = '{40, 40, 40, 40};
    ready_percent = 90;
    epochs_every(300, 600, 650);

    // one-epoch slots
    start_channels(slots, delays);
    target = 28'(st_epoch_count + 2);
    wait_load(target);
    wait_epochs(4);

    // slot lengths 2, 3, 5 and 1024
    $display("[%t] slots: lengths 2, 3, 5 and 1024", $realtime);
    write_setup(0, random_chan(2), model_setup[0]);
    write_setup(1, random_chan(3), model_setup[1]);
    write_setup(2, random_chan(5), model_setup[2]);
    write_setup(3, random_chan(1024), model_setup[3]);
    commit(4'hF, 2);
    wait_epochs(8);

    // loads in mid-slot close short slots
    $display("[%t] slots: loads close slots in their middle", $realtime);
    write_setup(0, random_chan(3), model_setup[0]);
    write_setup(1, random_chan(1), model_setup[1]);
    write_setup(2, random_chan(2), model_setup[2]);
    write_setup(3, random_chan(1, 0), model_setup[3]);
    commit(4'hF, 1);
    wait_epochs(4);

    // overrun: channel 0 alone, one-epoch slots, readout held
    $display("[%t] slots: overrun on channel 0", $realtime);
    write_setup(0, random_chan(1), model_setup[0]);
    for (int c = 1; c < 4; c++) write_setup(c, random_chan(2, 0), model_setup[c]);
    commit(4'hF, 2);
    wait_epochs(3);
    hold_readout();
    epoch_min = 520;
    epoch_max = 540;
    wait_epochs(26);
    while (clk_edge - last_epoch_edge < 80) tick();
    epoch_min = 600;
    epoch_max = 650;
    epoch_next = clk_edge + 1000;
    release_readout(100);
    wait_epochs(3);
    check_status();

    // writes of 0 and above 1024 are stored as 1 and 1024
    write_setup(0, random_chan(1), model_setup[0]);
    u_ring.write(1, CHAN_SLOT_LEN, 32'd0);
    u_ring.write(2, CHAN_SLOT_LEN, 32'hFFFF_FFFF);
    u_ring.write(2, CHAN_CTRL, 32'd1);
    u_ring.read(1, CHAN_SLOT_LEN, value);
    u_ring.read(2, CHAN_SLOT_LEN, value);
    commit(4'h3, 2);
    wait_epochs(4);
    epochs_off();
    drain();
    check_status();
  endtask

  // Ignored strobes, long intervals and sample gaps.
  task automatic test_epochs();
    int slots [4] = '{1, 1, 2, 1};
    int delays [4];
    logic [27:0] target;
    longint cycle;

    for (int c = 0; c < 4; c++) delays[c] = $urandom_range(510);
    start();
    residual_percent = '{30, 30, 30, 30};
    valid_percent = 80;
    gap_percent = 3;
    ready_percent = 90;
    epochs_every(300, 950, 1050);
    start_channels(slots, delays);
    target = 28'(st_epoch_count + 2);
    wait_load(target);
    wait_epochs(2);

    // strobes closer than 512 cycles are ignored; 512 is accepted
    $display("[%t] epochs: strobes 1, 100 and 511 cycles after an epoch, then one at 512", $realtime);
    epochs_off();
    wait_cycles(200);
    epoch_next = clk_edge + 100;
    wait_epochs(1);
    cycle = last_epoch_edge;
    extra_strobes.push_back(cycle + 1);
    extra_strobes.push_back(cycle + 100);
    extra_strobes.push_back(cycle + 511);
    epoch_next = cycle + 512;
    wait_epochs(1);
    if (last_epoch_edge != cycle + 512) bench_fault("the 512-cycle strobe was not the accepted one");
    wait_epochs(2);
    check_status();

    // a strobe every other cycle: one in 256 is accepted
    $display("[%t] epochs: a strobe every other cycle for 3,000 cycles", $realtime);
    epochs_off();
    cycle = clk_edge + 20;
    for (int i = 0; i < 1500; i++) extra_strobes.push_back(cycle + 2 * i);
    wait_until_edge(cycle + 3100);
    epochs_every(400, 950, 1050);
    wait_epochs(2);
    check_status();

    // One interval of 131,073 cycles sets the flag. Channel 1 correlates its own code, delayed by 30 samples,
    // through the whole interval, so that lag 30 sums about 9 x 131,073, which needs all 22 accumulator bits.
    $display("[%t] epochs: an interval of 131073 cycles", $realtime);
    begin
      chan_cfg_t cfg;
      model_cfg_t model;
      cfg = random_chan(1);
      cfg.car_phase = 0;
      cfg.code_len = 1023;
      cfg.g1_taps = 10'h204;
      cfg.g2_taps = 10'h3A6;
      model = '0;
      model.code_r = 68'hF_FFFF_FFFF_F000_0000;
      write_setup(1, cfg, model);
      for (int c = 0; c < 4; c++) if (c != 1) write_setup(c, random_chan(1, 0), model_setup[c]);
      epochs_every(300, 950, 1050);
      commit(4'hF, 2);
      target = 28'(st_epoch_count + 2);
      wait_load(target);
      residual_span[1] = 1;
      residual_percent[1] = 100;
      pattern_chan = 1;
      pattern_lag = 30;
      sample_mode = MODE_PATTERN;
      valid_percent = 100;
      gap_percent = 0;
      wait_epochs(1);
      epochs_off();
      epoch_next = last_epoch_edge + EPOCH_MAX_CYCLES + 1;
      wait_epochs(1);
      epochs_off();
      sample_mode = MODE_RANDOM;
      drain();
      if (peak_lag(1) != 30) fail($sformatf("channel 1 correlation peak on lag %0d, expected 30", peak_lag(1)));
      else $display("[%t] epochs: channel 1 lag 30 summed I %0d over the interval", $realtime,
                    $signed(last_record[1][31][63:32]));
      epochs_every(300, 950, 1050);
      wait_epochs(2);
      epochs_off();
      drain();
    end
    check_status();
  endtask

  // Register access on every node, broadcast, unmapped addresses and partial frames.
  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] data;
    int id;
    logic [31:0] returned;
    bit lost;

    start();

    // identities and reset values
    $display("[%t] ring: identities and reset values", $realtime);
    for (int node = 0; node < NODES; node++) u_ring.read(node, 0, value);
    for (int c = 1; c < NODES; c++)
      for (int addr = CHAN_CTRL; addr <= CHAN_CHIP_INDEX; addr++) u_ring.read(c, addr, value);
    for (int addr = TOP_MODEL; addr < TOP_MODEL + 64; addr++) if ((addr & 15) <= MODEL_DELAY) u_ring.read(0, addr, value);
    u_ring.read(0, TOP_COMMIT, value);

    // distinct values on every node
    $display("[%t] ring: distinct values on every node", $realtime);
    for (int addr = TOP_MODEL; addr < TOP_MODEL + 64; addr++) begin
      data = $urandom;
      if ((addr & 15) == MODEL_DELAY) data = $urandom_range(511);
      u_ring.write(0, addr, data);
    end
    for (int c = 1; c < NODES; c++) begin
      for (int addr = CHAN_CTRL; addr <= CHAN_CHIP_INDEX; addr++) begin
        data = $urandom;
        if (addr == CHAN_SLOT_LEN) data = $urandom_range(2047);
        if (addr == CHAN_CODE_LEN) data = $urandom_range(1023);
        u_ring.write(c, addr, data);
      end
    end
    for (int c = 1; c < NODES; c++)
      for (int addr = CHAN_CTRL; addr <= CHAN_CHIP_INDEX; addr++) u_ring.read(c, addr, value);
    for (int addr = TOP_MODEL; addr < TOP_MODEL + 64; addr++) if ((addr & 15) <= MODEL_DELAY) u_ring.read(0, addr, value);

    // storage rules
    $display("[%t] ring: stored values at the field limits", $realtime);
    for (int c = 1; c < NODES; c++) begin
      logic [31:0] slot_values [5] = '{32'd0, 32'd1024, 32'd1025, 32'd2047, 32'hFFFF_FFFF};
      logic [31:0] code_values [3] = '{32'd0, 32'd1023, 32'hFFFF_FFFF};
      foreach (slot_values[i]) begin
        u_ring.write(c, CHAN_SLOT_LEN, slot_values[i]);
        u_ring.read(c, CHAN_SLOT_LEN, value);
      end
      foreach (code_values[i]) begin
        u_ring.write(c, CHAN_CODE_LEN, code_values[i]);
        u_ring.read(c, CHAN_CODE_LEN, value);
      end
      u_ring.write(c, CHAN_CTRL, 32'hFFFF_FFFE);
      u_ring.read(c, CHAN_CTRL, value);
      u_ring.write(c, CHAN_G2_TAPS, 32'hFFFF_FFFF);
      u_ring.read(c, CHAN_G2_TAPS, value);
    end
    for (int c = 0; c < 4; c++) begin
      logic [31:0] delay_values [4] = '{32'd509, 32'd510, 32'd511, 32'hFFFF_FFFF};
      foreach (delay_values[i]) begin
        u_ring.write(0, TOP_MODEL + 16 * c + MODEL_DELAY, delay_values[i]);
        u_ring.read(0, TOP_MODEL + 16 * c + MODEL_DELAY, value);
      end
      for (int k = 0; k < MODEL_DELAY; k++) begin
        if (c != k % 4) continue;
        u_ring.write(0, TOP_MODEL + 16 * c + k, 32'hFFFF_FFFF);
        u_ring.read(0, TOP_MODEL + 16 * c + k, value);
      end
    end

    // unmapped and read-only registers
    $display("[%t] ring: unmapped and read-only registers", $realtime);
    begin
      int top_addresses [12] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h05, 8'h0F, 8'h1D, 8'h2F, 8'h4D, 8'h50, 8'h80, 8'hFF};
      int chan_addresses [9] = '{8'h00, 8'h0D, 8'h0F, 8'h10, 8'h11, 8'h12, 8'h20, 8'h81, 8'hFF};
      foreach (top_addresses[i]) begin
        u_ring.write(0, top_addresses[i], $urandom);
        u_ring.read(0, top_addresses[i], value);
      end
      for (int c = 1; c < NODES; c++)
        foreach (chan_addresses[i]) begin
          u_ring.write(c, chan_addresses[i], $urandom);
          u_ring.read(c, chan_addresses[i], value);
        end
    end

    // broadcast writes reach every node; a broadcast read is answered by none
    $display("[%t] ring: broadcast", $realtime);
    begin
      int addresses [15] = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h10, 8'h11,
                             8'h12, 8'h1C};
      foreach (addresses[i]) begin
        data = $urandom;
        if (addresses[i] == CHAN_SLOT_LEN) data = $urandom_range(1024, 1);
        if (addresses[i] == CHAN_CODE_LEN) data = $urandom_range(1023, 1);
        if (addresses[i] == 8'h1C) data = $urandom_range(510);
        u_ring.write(BROADCAST, addresses[i], data);
        for (int node = 0; node < NODES; node++) u_ring.read(node, addresses[i], value);
      end
      u_ring.wait_idle();
      id = u_ring.queue_frame(OP_READ, BROADCAST, CHAN_CAR_PHASE, 32'h1234_5678);
      u_ring.wait_frame(id, returned, lost);
    end

    // frames that no node takes
    $display("[%t] ring: operations 00 and 11, node addresses 5 and 6", $realtime);
    for (int node = 0; node < NODES; node++) begin
      void'(u_ring.queue_frame(OP_NONE, node, CHAN_CAR_PHASE, $urandom));
      void'(u_ring.queue_frame(OP_RESERVED, node, CHAN_CAR_PHASE, $urandom));
    end
    void'(u_ring.queue_frame(OP_WRITE, 5, CHAN_CAR_PHASE, $urandom));
    void'(u_ring.queue_frame(OP_WRITE, 6, CHAN_CAR_PHASE, $urandom));
    void'(u_ring.queue_frame(OP_READ, 5, CHAN_CAR_PHASE, $urandom));
    void'(u_ring.queue_frame(OP_READ, 6, CHAN_CAR_PHASE, $urandom));
    for (int node = 0; node < NODES; node++) u_ring.read(node, CHAN_CAR_PHASE, value);

    // partial frames are dropped; the next frame starts at once
    $display("[%t] ring: partial frames", $realtime);
    for (int length = 1; length < 6; length++) begin
      for (int node = 0; node < NODES; node++) begin
        int addr;
        addr = (node == 0) ? TOP_MODEL + 16 * (length % 4) : CHAN_CAR_PHASE;
        u_ring.wait_idle();
        void'(u_ring.queue_frame(OP_WRITE, node, addr, $urandom, length));
        void'(u_ring.queue_frame(OP_READ, node, addr, 0));
        void'(u_ring.queue_frame(OP_READ, node, CHAN_SLOT_LEN, 0, length));
        u_ring.read(node, addr, value);
      end
    end
    u_ring.queue_idle(7);
    check_status();
  endtask

  // Enable, disable and commits at every phase of a sweep; late, replaced and dropped commits; code phase.
  task automatic test_commit();
    int slots [4] = '{2, 2, 2, 2};
    int delays [4];
    logic [27:0] target;
    logic [31:0] value;

    for (int c = 0; c < 4; c++) delays[c] = $urandom_range(510);
    start();
    residual_percent = '{50, 50, 50, 50};
    ready_percent = 90;
    epochs_every(300, 600, 650);
    for (int c = 0; c < 4; c++) write_setup(c, random_chan(slots[c], c < 2), random_model(delays[c]));
    commit(4'hF, 2);
    wait_epochs(3);

    // commits that arrive at every phase of a sweep, each changing enables and slot lengths
    $display("[%t] commit: commits across the sweep", $realtime);
    for (int i = 0; i < 8; i++) begin
      int c;
      c = i % 4;
      chan_setup[c].enable = !chan_setup[c].enable;
      u_ring.write(c + 1, CHAN_CTRL, {31'd0, chan_setup[c].enable});
      u_ring.write(c + 1, CHAN_SLOT_LEN, 32'(1 + i % 3));
      u_ring.write((c + 1) % 4 + 1, CHAN_SLOT_LEN, 32'(1 + (i + 1) % 3));
      u_ring.wait_idle();
      wait_epochs(1);
      wait_until_edge(epoch_next - 80 + 12 * i);
      commit(4'hF, 2, 1);
      u_ring.wait_idle();
      wait_cycles(COMMIT_LATE + 10);
      while (st_pending) tick();
    end
    wait_epochs(1);

    // code phase load: the reflection trails the replica of channel 1 by 21 samples
    $display("[%t] commit: code phase load puts the peak on lag 21", $realtime);
    begin
      chan_cfg_t cfg;
      model_cfg_t model;
      cfg = random_chan(2);
      cfg.car_phase = 0;
      cfg.code_len = 1023;
      cfg.chip_index = 10'd77;
      cfg.g1_taps = 10'h204;
      cfg.g2_taps = 10'h3A6;
      cfg.g1_init = 10'h3FF;
      cfg.g2_init = 10'h3FF;
      model = '0;
      model.code_r = 68'hF_FFFF_FFFF_F000_0000;
      model.delay = 9'd3;
      write_setup(1, cfg, model);
      residual_percent[1] = 0;
      pattern_chan = 1;
      pattern_lag = 21;
      commit(4'h2, 2);
      target = 28'(st_epoch_count + 2);
      wait_load(target);
      sample_mode = MODE_PATTERN;
      wait_epochs(5);
      sample_mode = MODE_RANDOM;
      drain(0);
      if (peak_lag(1) != 21) fail($sformatf("channel 1 correlation peak on lag %0d, expected 21", peak_lag(1)));
      else $display("[%t] commit: channel 1 peak on lag 21", $realtime);
      residual_percent[1] = 50;
    end
    check_status();

    // late commits: the current epoch, one in the past, and half the number range ahead
    $display("[%t] commit: late commits", $realtime);
    write_setup(2, random_chan(1), model_setup[2]);
    commit(4'h4, 0);
    commit(4'h4, -3);
    u_ring.wait_edges(40);
    commit(4'h4, 32'h0800_0000);
    u_ring.wait_edges(40);
    check_status();

    // a commit far ahead is replaced by a nearer one
    $display("[%t] commit: replaced commit", $realtime);
    commit(4'h4, 32'h07FF_FFFF);
    u_ring.wait_edges(40);
    write_setup(2, random_chan(2), model_setup[2]);
    commit(4'h4, 3);
    u_ring.wait_edges(40);
    write_setup(2, random_chan(1), random_model(7));
    commit(4'h4, 2);
    check_status();
    wait_epochs(3);

    // Writes between a commit and its epoch do not reach that commit. A broadcast write of CAR_PHASE runs right
    // behind the COMMIT frame, so it reaches each channel node before the top stages the commit.
    $display("[%t] commit: writes between a commit and its epoch", $realtime);
    write_setup(3, random_chan(1), random_model(100));
    commit(4'hF, 2);
    u_ring.write(BROADCAST, CHAN_CAR_PHASE, $urandom);
    write_setup(3, random_chan(3), random_model(200));
    wait_epochs(3);
    commit(4'h8, 2);
    wait_epochs(3);

    // A broadcast COMMIT is a commit in every channel node too. Its CODE_PHASE write reaches the shadows after the
    // named channels have taken their set.
    $display("[%t] commit: broadcast commit", $realtime);
    write_setup(1, random_chan(2), random_model(300));
    write_setup(2, random_chan(1), random_model(400));
    commit(4'h6, 2, 0, BROADCAST);
    wait_epochs(4);
    check_status();

    // a second COMMIT frame right behind the first is dropped
    $display("[%t] commit: dropped commit", $realtime);
    write_setup(0, random_chan(1), random_model(5));
    u_ring.wait_idle();
    commit(4'h1, 2, 1);
    commit(4'h1, 3, 1);
    u_ring.wait_idle();
    wait_epochs(4);

    // disable every channel
    write_setup(0, random_chan(1, 0), model_setup[0]);
    write_setup(1, random_chan(1, 0), model_setup[1]);
    write_setup(2, random_chan(1, 0), model_setup[2]);
    write_setup(3, random_chan(1, 0), model_setup[3]);
    commit(4'hF, 2);
    wait_epochs(4);
    epochs_off();
    drain();
    check_status();
  endtask

  // Long and random rdo_ready stalls.
  task automatic test_backpressure();
    int slots [4] = '{1, 1, 1, 2};
    int delays [4];
    logic [27:0] target;

    for (int c = 0; c < 4; c++) delays[c] = $urandom_range(510);
    start();
    residual_percent = '{50, 50, 50, 50};
    epochs_every(300, 950, 1050);
    ready_percent = 100;
    start_channels(slots, delays);
    target = 28'(st_epoch_count + 2);
    wait_load(target);

    $display("[%t] backpressure: ready 30%%", $realtime);
    ready_percent = 30;
    wait_epochs(4);

    $display("[%t] backpressure: stalls of 200 to 2,500 cycles", $realtime);
    ready_percent = 80;
    stall_per_mille = 4;
    stall_min = 200;
    stall_max = 2500;
    wait_epochs(6);
    stall_per_mille = 0;
    $display("[%t] backpressure: %0d stalls, the longest %0d cycles", $realtime, u_sink.stalls, u_sink.longest_stall);

    $display("[%t] backpressure: readout held for three epochs", $realtime);
    hold_readout();
    wait_epochs(3);
    while (clk_edge - last_epoch_edge < 100) tick();
    release_readout(50);
    wait_epochs(3);
    epochs_off();
    drain();
    check_status();
  endtask

  // rst_n alone in mid-traffic, from a random start, with an access in its first accepted cycle.
  task automatic test_reset_clk();
    int slots [4] = '{1, 1, 2, 1};
    int delays [4] = '{0, 3, 17, 200};
    logic [27:0] target;
    longint release_edge;
    logic [31:0] value;

    // random start: inputs toggle before any reset
    rst_n = 1;
    ring_rst_n = 1;
    inputs_random = 1;
    wait_cycles(300);
    inputs_random = 0;
    start();
    residual_percent = '{60, 60, 60, 60};
    ready_percent = 80;
    epochs_every(300, 950, 1050);
    start_channels(slots, delays);
    target = 28'(st_epoch_count + 2);
    wait_load(target);
    wait_epochs(2);

    // rst_n alone while records leave
    $display("[%t] reset_clk: rst_n alone while records leave", $realtime);
    while (clk_edge - last_epoch_edge < LAGS + 40) tick();
    epochs_off();
    residual_percent[0] = 0;
    @(posedge clk);
    #0.5;
    rst_n = 0;
    repeat (16) @(posedge clk);
    #0.5;
    rst_n = 1;
    release_edge = clk_edge + 1;

    // cycle 2 is not taken, cycle 3 is
    extra_strobes.push_back(release_edge + 2);
    residual_pokes.push_back(release_edge + 2);
    extra_strobes.push_back(release_edge + 3);
    while (!clk_active) tick();
    if (clk_t0_edge != release_edge + 3) bench_fault("cycle 3 bookkeeping is off");
    commit(4'hF, 1);
    epochs_every(400, 950, 1050);
    wait_epochs(3);
    check_status();

    // A COMMIT frame inside a long rst_n: the top holds it, the channel nodes drop it and then miss the stage.
    $display("[%t] reset_clk: a COMMIT frame while rst_n is low", $realtime);
    epochs_off();
    @(posedge clk);
    #0.5;
    rst_n = 0;
    wait_cycles(HELD_AFTER_FALL + 20);
    commit(4'hF, 2, 1);
    u_ring.wait_idle();
    wait_cycles(HELD_BEFORE_RUN + 60);
    rst_n = 1;
    while (!clk_active) tick();
    epochs_every(300, 950, 1050);
    wait_epochs(3);
    check_status();

    // rst_n alone during a commit's transfer
    $display("[%t] reset_clk: rst_n alone during a commit transfer", $realtime);
    epochs_off();
    commit(4'hF, 40, 1);
    u_ring.wait_idle();
    wait_cycles(45);
    clk_reset();
    while (!clk_active) tick();
    resolve_cut_commit();
    commit(4'hF, 2);
    epochs_every(300, 950, 1050);
    wait_epochs(4);
    epochs_off();
    drain();
    check_status();
  endtask

  // ring_rst_n alone in mid-traffic and in each cycle of a ring-to-clk transfer.
  task automatic test_reset_ring();
    int slots [4] = '{1, 1, 1, 1};
    int delays [4];
    logic [27:0] target;
    logic [31:0] value;
    longint release_edge;
    longint header_edge;
    int id;

    for (int c = 0; c < 4; c++) delays[c] = $urandom_range(510);
    start();
    residual_percent = '{50, 50, 50, 50};
    ready_percent = 90;
    epochs_every(300, 950, 1050);
    start_channels(slots, delays);
    target = 28'(st_epoch_count + 2);
    wait_load(target);
    wait_epochs(1);

    // ring reset alone: the clk domain goes on with its working configuration
    $display("[%t] reset_ring: ring_rst_n alone in mid-traffic", $realtime);
    ring_reset();
    release_edge = ring_edge + 1;
    id = u_ring.queue_frame(OP_WRITE, 2, CHAN_CAR_PHASE, 32'hC0DE_0001, 6, release_edge + 3);
    u_ring.read(2, CHAN_CAR_PHASE, value);
    u_ring.read(1, CHAN_CTRL, value);
    wait_epochs(2);
    check_status();

    // a frame whose header comes at cycle 2 is not taken
    $display("[%t] reset_ring: a frame at cycle 2 is not taken", $realtime);
    ring_reset();
    release_edge = ring_edge + 1;
    id = u_ring.queue_frame(OP_WRITE, 3, CHAN_CODE_PHASE, 32'hBAD0_0002, 6, release_edge + 2, 1);
    u_ring.read(3, CHAN_CODE_PHASE, value);
    if (value != 0) fail("a frame whose header came at cycle 2 of ring_clk was taken");

    // ring reset in each cycle of a commit transfer, after odd and even transfer counts
    epochs_every(200, 520, 540);
    for (int offset = 0; offset < 28; offset++) begin
      int c;
      c = offset % 4;
      while (st_pending || commit_posts.size() > 0) tick();
      write_short_setup(c, 1 + offset % 2);
      if (offset % 2 == 1) begin
        commit(4'h0, 0);
        u_ring.wait_edges(34);
      end
      u_ring.wait_idle();
      while ((clk_edge - last_epoch_edge < 30) || (epoch_next >= 0 && epoch_next - clk_edge < 300)) tick();
      header_edge = ring_edge + 3;
      void'(u_ring.queue_frame(OP_WRITE, 0, TOP_COMMIT, {4'(1 << c), 28'(st_epoch_count + 1)}, 6, header_edge));
      $display("[%t] reset_ring: ring_rst_n %0d ring_clk cycles after a COMMIT header", $realtime, offset);

      // Read the edge count 2 ns after the edge, where the ring model has updated it.
      do begin
        @(posedge ring_clk);
        #2;
      end while (ring_edge < header_edge + offset - 1);
      ring_rst_n = 0;
      repeat (8) @(posedge ring_clk);
      #2;
      ring_rst_n = 1;
      release_edge = ring_edge + 1;
      id = u_ring.queue_frame(OP_READ, 1 + c, CHAN_SLOT_LEN, 0, 6, release_edge + 3);
      resolve_cut_commit();
    end
    wait_epochs(2);
    epochs_off();
    drain();
    check_status();
  endtask

  // Both resets together from a random start, and rst_n alone in each cycle of a transfer.
  task automatic test_reset_both();
    int slots [4] = '{1, 2, 1, 1};
    int delays [4];
    logic [27:0] target;
    logic [31:0] value;

    for (int c = 0; c < 4; c++) delays[c] = $urandom_range(510);
    rst_n = 1;
    ring_rst_n = 1;
    inputs_random = 1;
    u_ring.queue_idle(40, 1);
    wait_cycles(400);
    inputs_random = 0;
    $display("[%t] reset_both: both resets at once from a random start", $realtime);
    start();
    residual_percent = '{50, 50, 50, 50};
    ready_percent = 85;
    epochs_every(300, 950, 1050);
    start_channels(slots, delays);
    target = 28'(st_epoch_count + 2);
    wait_load(target);
    wait_epochs(2);

    // both again in mid-traffic
    $display("[%t] reset_both: both resets at once in mid-traffic", $realtime);
    while (clk_edge - last_epoch_edge < LAGS + 30) tick();
    epochs_off();
    start();
    start_channels(slots, delays, 1);
    epochs_every(300, 950, 1050);
    wait_epochs(3);
    check_status();

    // rst_n alone in each clk cycle of a commit's transfer
    epochs_off();
    for (int offset = 0; offset < 40; offset++) begin
      int sent;
      sent = u_ring.commits_sent;
      commit(4'hF, 50 + offset, 1);
      while (u_ring.commits_sent == sent) tick();
      wait_until_edge(u_ring.last_commit_clk_edge + 40 + offset);
      $display("[%t] reset_both: rst_n low from %0d clk cycles after a COMMIT header", $realtime,
               clk_edge + 1 - u_ring.last_commit_clk_edge);
      clk_reset();
      while (!clk_active) tick();
      resolve_cut_commit();
    end

    // the next commit after all that still loads
    commit(4'hF, 2);
    epochs_every(300, 950, 1050);
    wait_epochs(4);
    epochs_off();
    drain();
    check_status();
  endtask

  // ---------------------------------------------------------------------------
  // Run selection and verdict
  // ---------------------------------------------------------------------------

  // Print the verdict and stop.
  task automatic finish_run();
    $display("[%t] run %s done: %0d records and %0d words checked, %0d ring bytes, %0d errors", $realtime,
             test_name, u_sink.records_total, u_sink.words_total, u_ring.bytes_sent, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog
  initial begin
    real limit_us;
    limit_us = 3000.0;
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "epochs") limit_us = 5000.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %.0f us", test_name, limit_us));
    finish_run();
  end

  // Stop early once errors pile up.
  initial begin
    #1;
    while (errors < 25) #1000;
    $display("too many errors, stopping");
    finish_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    #1;
    $display("[%t] run %s, clk period %.3f ns, LAGS %0d", $realtime, test_name, period_ns, LAGS);
    case (test_name)
      "workload": test_workload();
      "replay": test_replay();
      "delays": test_delays();
      "slots": test_slots();
      "epochs": test_epochs();
      "ring": test_ring();
      "commit": test_commit();
      "backpressure": test_backpressure();
      "reset_clk": test_reset_clk();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    u_ring.wait_idle();
    finish_run();
  end

endmodule
