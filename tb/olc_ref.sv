// Channel function reference
module olc_ref
  import olc_pkg::*;
  import olc_tb_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic [7:0]  smp_data,
  input logic        smp_valid,
  input logic        smp_epoch,
  input logic [23:0] res_data [4],
  input logic        res_valid [4]
);

  // Records go to the expected queues unless a replay file fills them, in which case they go to reference_words.
  bit to_expected = 1;
  logic [63:0] reference_words [4][$];

  int cos_table [32];
  int sin_table [32];

  // reset tracking
  bit     seen_reset = 0;
  bit     in_reset = 1;
  int     high_edges = 0;
  longint n = 0;

  // epoch filter and commit
  bit          have_accepted = 0;
  longint      last_accepted = 0;
  logic [3:0]  pending_mask = 0;
  logic [27:0] pending_target = 0;
  model_cfg_t  pending_model [4];
  chan_cfg_t   pending_chan [4];
  longint      last_load_edge = -1;

  // working configuration
  chan_cfg_t  working [4];
  logic [8:0] delay [4];
  bit         running [4];

  // model
  bit          model_loaded [4];
  logic [67:0] car_r [4];
  logic [67:0] car_d [4];
  logic [67:0] car_a [4];
  logic [67:0] code_r [4];
  logic [67:0] code_d [4];
  logic [67:0] code_a [4];
  int          tick [4];

  // carrier and code
  logic [39:0] car_phase [4];
  logic [39:0] code_phase [4];
  logic [9:0]  g1 [4];
  logic [9:0]  g2 [4];
  logic [9:0]  chip_index [4];
  bit          chip_buffer [4][128];

  // residual history
  logic [23:0] residual [4];
  logic [23:0] history [4][512];

  // lags and slots
  int          acc_i [4][LAGS];
  int          acc_q [4][LAGS];
  logic [31:0] sum_i [4][SLOTS][LAGS];
  logic [31:0] sum_q [4][SLOTS][LAGS];
  int          slot_seq [4][SLOTS];

  typedef struct {
    int          slot;
    int          count;
    logic [15:0] first_epoch;
    logic [15:0] code;
    bit          invalid;
    bit          short_slot;
    int          seq;
    longint      close_epoch_edge;
  } slot_desc_t;

  bit         slot_open [4];
  slot_desc_t open_desc [4];
  bit         dropping [4];
  int         drop_count [4];
  int         next_slot [4];
  int         next_seq [4];

  // current interval and sweep
  bit         cur_store [4];
  int         cur_slot [4];
  bit         cur_first [4];
  bit         sweep_active [4];
  longint     sweep_start [4];
  bit         sweep_store [4];
  int         sweep_slot [4];
  bit         sweep_first [4];
  bit         sweep_close [4];
  slot_desc_t sweep_desc [4];

  initial begin
    for (int i = 0; i < 32; i++) begin
      cos_table[i] = table_cos(i);
      sin_table[i] = table_sin(i);
    end
    reset_state();
  end

  // Return the clk domain to its reset state.
  function automatic void reset_state();
    have_accepted = 0;
    last_accepted = 0;
    pending_mask = 0;
    pending_target = 0;
    last_load_edge = -1;
    st_epoch_count = 0;
    st_epoch_ignored = 0;
    st_pending = 0;
    st_late = 0;
    st_replaced = 0;
    st_dropped = 0;
    st_long_interval = 0;
    st_filled = 0;
    st_running = 0;
    st_stage_missed = 0;
    st_stage_unknown = 0;
    st_res_invalid = 0;
    for (int c = 0; c < 4; c++) begin
      pending_model[c] = '0;
      pending_chan[c] = '0;
      pending_chan[c].slot_len = 1;
      pending_chan[c].code_len = 1;
      working[c] = pending_chan[c];
      delay[c] = 0;
      running[c] = 0;
      model_loaded[c] = 0;
      car_r[c] = 0;
      car_d[c] = 0;
      car_a[c] = 0;
      code_r[c] = 0;
      code_d[c] = 0;
      code_a[c] = 0;
      tick[c] = 0;
      car_phase[c] = 0;
      code_phase[c] = 0;
      g1[c] = 0;
      g2[c] = 0;
      chip_index[c] = 0;
      residual[c] = 0;
      for (int k = 0; k < LAGS; k++) begin
        acc_i[c][k] = 0;
        acc_q[c][k] = 0;
      end
      for (int s = 0; s < SLOTS; s++) slot_seq[c][s] = -1;
      slot_open[c] = 0;
      dropping[c] = 0;
      drop_count[c] = 0;
      next_slot[c] = 0;
      next_seq[c] = 0;
      cur_store[c] = 0;
      cur_slot[c] = 0;
      cur_first[c] = 0;
      sweep_active[c] = 0;
      sweep_store[c] = 0;
      sweep_close[c] = 0;
      st_overruns[c] = 0;
      st_records[c] = 0;
      overrun_edges[c].delete();
    end
  endfunction

  // Resolve a commit whose transfer a reset may have cut, from the STATUS word read after it.
  function automatic void resolve_commit(logic [31:0] status);
    commit_t post;
    if (unresolved.size() == 0) return;
    post = unresolved[$];
    unresolved.delete();
    if (status[0] && !st_pending) begin
      $display("[%t] reference: the cut commit (mask %h, target %0d) arrived", $realtime, post.mask, post.target);
      take_commit(post, 1);
    end else if (status[1] && !st_late) begin
      $display("[%t] reference: the cut commit (mask %h, target %0d) arrived late", $realtime, post.mask, post.target);
      st_late = 1;
    end else begin
      $display("[%t] reference: the cut commit (mask %h, target %0d) did not arrive", $realtime, post.mask, post.target);
    end
  endfunction

  // Apply an accepted commit. The channels named by a commit that the top held through rst_n have dropped
  // it, so they miss the stage and keep their pending sets.
  function automatic void take_commit(commit_t post, bit after_clk_reset);
    if (st_pending) st_replaced = 1;
    st_pending = 1;
    pending_mask = post.mask;
    pending_target = post.target;
    for (int c = 0; c < 4; c++) begin
      if (post.mask[c]) begin
        pending_model[c] = post.model[c];
        if (post.held) st_stage_missed[c] = 1;
        else pending_chan[c] = post.chan[c];
        if (after_clk_reset) st_stage_unknown[c] = 1;
      end
    end
  endfunction

  // Decide a posted commit at the end of its arrival window.
  function automatic void decide_commit(commit_t post);
    bit ahead_early;
    bit ahead_late;
    if (post.dropped) begin
      st_dropped = 1;
      $display("[%t] reference: commit (mask %b, epoch %0d) dropped", $realtime, post.mask, post.target);
      return;
    end
    ahead_early = commit_ahead(post.target, post.count_at_post);
    ahead_late = commit_ahead(post.target, st_epoch_count);
    if (ahead_early != ahead_late)
      bench_fault($sformatf("commit to epoch %0d arrives near an epoch, so late or not is open", post.target));
    if (last_load_edge > post.post_edge)
      bench_fault("a pending commit loads inside the next commit's arrival window");
    if (ahead_late) take_commit(post, 0);
    else st_late = 1;
    if (ahead_late && post.held)
      $display("[%t] reference: commit (mask %b, epoch %0d) held through rst_n, accepted", $realtime, post.mask, post.target);
    else if (ahead_late) $display("[%t] reference: commit (mask %b, epoch %0d) accepted", $realtime, post.mask, post.target);
    else $display("[%t] reference: commit (mask %b, epoch %0d) late", $realtime, post.mask, post.target);
  endfunction

  // Overrun events strictly before a clk edge.
  function automatic int overruns_before(int c, longint cycle);
    int count = 0;
    foreach (overrun_edges[c][i]) if (overrun_edges[c][i] < cycle) count++;
    return count;
  endfunction

  // Slot storage still holding a record that has not left the readout.
  function automatic bit slot_busy(int c, int s);
    int seq;
    seq = slot_seq[c][s];
    if (seq < 0 || readout_unchecked) return 0;
    if (records_received[c] > seq) return 0;
    if (records_received[c] == seq && record_partial[c])
      bench_fault($sformatf("channel %0d needs slot %0d while its record is half read, so overrun or not is open", c, s));
    return 1;
  endfunction

  // Open the next slot, or drop it on an overrun.
  function automatic void open_slot(int c, logic [15:0] epoch_number);
    int s;
    s = next_slot[c];
    if (slot_busy(c, s)) begin
      if (st_overruns[c] != 16'hFFFF) st_overruns[c]++;
      overrun_edges[c].push_back(n);
      dropping[c] = 1;
      drop_count[c] = 1;
      cur_store[c] = 0;
      return;
    end
    slot_open[c] = 1;
    open_desc[c].slot = s;
    open_desc[c].count = 1;
    open_desc[c].first_epoch = epoch_number;
    open_desc[c].code = {chip_index[c], code_phase[c][39:34]};
    open_desc[c].invalid = 0;
    open_desc[c].short_slot = 0;
    open_desc[c].seq = next_seq[c];
    slot_seq[c][s] = next_seq[c];
    next_seq[c]++;
    next_slot[c] = (s + 1) % SLOTS;
    cur_store[c] = 1;
    cur_slot[c] = s;
    cur_first[c] = 1;
  endfunction

  // Load a channel's pending set at this epoch.
  function automatic void load_channel(int c);
    working[c] = pending_chan[c];
    delay[c] = pending_model[c].delay;
    model_loaded[c] = 1;
    car_r[c] = pending_model[c].car_r;
    car_d[c] = {{31{pending_model[c].car_d[36]}}, pending_model[c].car_d};
    car_a[c] = {{55{pending_model[c].car_a[12]}}, pending_model[c].car_a};
    code_r[c] = pending_model[c].code_r;
    code_d[c] = {{31{pending_model[c].code_d[36]}}, pending_model[c].code_d};
    code_a[c] = {{55{pending_model[c].code_a[12]}}, pending_model[c].code_a};
    tick[c] = 0;
    car_phase[c] = {working[c].car_phase, 8'h00};
    code_phase[c] = {working[c].code_phase, 8'h00};
    g1[c] = working[c].g1_state;
    g2[c] = working[c].g2_state;
    chip_index[c] = working[c].chip_index;
  endfunction

  // Close intervals, slots and sweeps at an accepted epoch.
  function automatic void epoch_channel(int c, bit load, logic [15:0] epoch_number);
    bit close;
    close = 0;
    sweep_store[c] = cur_store[c];
    sweep_slot[c] = cur_slot[c];
    sweep_first[c] = cur_first[c];
    if (running[c] && slot_open[c]) begin
      if (load || open_desc[c].count >= working[c].slot_len) begin
        close = 1;
        sweep_desc[c] = open_desc[c];
        // A slot that a load closes with all its intervals is not short.
        sweep_desc[c].short_slot = load && open_desc[c].count < working[c].slot_len;
        sweep_desc[c].close_epoch_edge = n;
        slot_open[c] = 0;
      end else begin
        open_desc[c].count++;
        cur_first[c] = 0;
      end
    end else if (running[c] && dropping[c]) begin
      if (load || drop_count[c] >= working[c].slot_len) dropping[c] = 0;
      else drop_count[c]++;
    end
    sweep_close[c] = close;
    sweep_active[c] = 1;
    sweep_start[c] = n;

    if (load) begin
      load_channel(c);
      running[c] = working[c].enable;
      dropping[c] = 0;
    end
    if (running[c] && !slot_open[c] && !dropping[c]) open_slot(c, epoch_number);
    if (!running[c]) cur_store[c] = 0;
  endfunction

  // Send a finished slot to the expected queue.
  function automatic void emit_record(int c);
    slot_desc_t desc;
    logic [63:0] header;
    record_info_t info;
    desc = sweep_desc[c];
    header = {c[1:0], desc.slot[2:0], desc.count[10:0], desc.seq[7:0], desc.first_epoch, desc.code, 4'd0,
              2'b00, desc.short_slot, desc.invalid};
    info.close_edge = n;
    info.overruns_before_close = overruns_before(c, desc.close_epoch_edge);
    info.seq = desc.seq;
    if (to_expected) begin
      expected_words[c].push_back(header);
      expected_info[c].push_back(info);
    end else begin
      reference_words[c].push_back(header);
    end
    for (int k = 0; k < LAGS; k++) begin
      if (to_expected) expected_words[c].push_back({sum_i[c][desc.slot][k], sum_q[c][desc.slot][k]});
      else reference_words[c].push_back({sum_i[c][desc.slot][k], sum_q[c][desc.slot][k]});
    end
    st_records[c]++;
  endfunction

  // Fold a finished 22-bit interval sum into its slot.
  function automatic void dump_lag(int c, int k);
    logic [21:0] wrapped_i;
    logic [21:0] wrapped_q;
    logic [31:0] value_i;
    logic [31:0] value_q;
    int s;
    if (!sweep_store[c]) return;
    wrapped_i = acc_i[c][k][21:0];
    wrapped_q = acc_q[c][k][21:0];
    value_i = {{10{wrapped_i[21]}}, wrapped_i};
    value_q = {{10{wrapped_q[21]}}, wrapped_q};
    s = sweep_slot[c];
    if (sweep_first[c]) begin
      sum_i[c][s][k] = value_i;
      sum_q[c][s][k] = value_q;
    end else begin
      sum_i[c][s][k] = sum_i[c][s][k] + value_i;
      sum_q[c][s][k] = sum_q[c][s][k] + value_q;
    end
  endfunction

  // Process sample n of one channel.
  function automatic void sample_channel(int c, logic [7:0] data, bit valid);
    logic [39:0] car_rate;
    logic [39:0] code_rate;
    logic [67:0] rounded;
    logic [23:0] replayed;
    logic [23:0] theta;
    logic [40:0] code_sum;
    bit          invalid;
    bit          chip;
    int          index;
    int          sample_i;
    int          sample_q;
    int          rot_i;
    int          rot_q;
    int          dump_lag_index;
    bit          work;

    // rates
    rounded = car_r[c] + 68'h800_0000;
    car_rate = model_loaded[c] ? rounded[67:28] : 40'd0;
    rounded = code_r[c] + 68'h800_0000;
    code_rate = model_loaded[c] ? rounded[67:28] : 40'd0;

    // rotation angle
    invalid = (n - clk_t0_edge) < longint'(delay[c]);
    replayed = invalid ? 24'd0 : history[c][(n - delay[c]) & 511];
    theta = car_phase[c][39:16] + replayed;
    index = theta[23:19];

    // rotator
    sample_i = $signed(data[7:4]);
    sample_q = $signed(data[3:0]);
    rot_i = saturate15((sample_i * cos_table[index] + sample_q * sin_table[index] + 8) >>> 4);
    rot_q = saturate15((sample_q * cos_table[index] - sample_i * sin_table[index] + 8) >>> 4);
    if (!valid) begin
      rot_i = 0;
      rot_q = 0;
    end

    // chip line
    chip = g1[c][9] ^ g2[c][9];
    chip_buffer[c][n & 127] = chip;
    chip_now[c] = chip;
    chip_history[c][n & 127] = chip;

    // residual invalid marks, kept in STATUS [2] until rst_n
    if (invalid) begin
      if (cur_store[c] && slot_open[c] && open_desc[c].slot == cur_slot[c]) open_desc[c].invalid = 1;
      if (sweep_active[c] && sweep_store[c] && sweep_close[c] && (n - sweep_start[c]) < LAGS - 1)
        sweep_desc[c].invalid = 1;
      else if (sweep_active[c] && sweep_store[c] && !sweep_close[c] && slot_open[c] && (n - sweep_start[c]) < LAGS - 1)
        open_desc[c].invalid = 1;
      if ((slot_open[c] && open_desc[c].invalid) || (sweep_active[c] && sweep_close[c] && sweep_desc[c].invalid))
        st_res_invalid[c] = 1;
    end

    // lags
    dump_lag_index = sweep_active[c] ? int'(n - sweep_start[c]) : -1;
    work = cur_store[c] || (sweep_active[c] && sweep_store[c]);
    if (work) begin
      for (int k = 0; k < LAGS; k++) begin
        int product_i;
        int product_q;
        bit lag_chip;
        lag_chip = chip_buffer[c][(n - k) & 127];
        product_i = lag_chip ? -rot_i : rot_i;
        product_q = lag_chip ? -rot_q : rot_q;
        if (k == dump_lag_index) begin
          dump_lag(c, k);
          acc_i[c][k] = product_i;
          acc_q[c][k] = product_q;
        end else begin
          acc_i[c][k] = acc_i[c][k] + product_i;
          acc_q[c][k] = acc_q[c][k] + product_q;
        end
      end
    end
    if (dump_lag_index == LAGS - 1) begin
      sweep_active[c] = 0;
      if (sweep_close[c]) emit_record(c);
    end

    // advance carrier and code
    car_phase[c] = car_phase[c] + car_rate;
    code_sum = {1'b0, code_phase[c]} + {1'b0, code_rate};
    code_phase[c] = code_sum[39:0];
    if (code_sum[40]) begin
      if (chip_index[c] == working[c].code_len - 10'd1) begin
        chip_index[c] = 0;
        g1[c] = working[c].g1_init;
        g2[c] = working[c].g2_init;
      end else begin
        chip_index[c] = chip_index[c] + 10'd1;
        g1[c] = lfsr_step(g1[c], working[c].g1_taps);
        g2[c] = lfsr_step(g2[c], working[c].g2_taps);
      end
    end

    // model tick
    if (model_loaded[c]) begin
      tick[c]++;
      if (tick[c] == MODEL_TICK_CYCLES) begin
        tick[c] = 0;
        car_r[c] = car_r[c] + car_d[c];
        car_d[c] = car_d[c] + car_a[c];
        code_r[c] = code_r[c] + code_d[c];
        code_d[c] = code_d[c] + code_a[c];
      end
    end
  endfunction

  // One clk edge.
  always @(posedge clk) begin
    clk_edge = clk_edge + 1;
    if (!rst_n) begin
      if (!in_reset || clk_active || !seen_reset) clk_reset_fall_edge = clk_edge;
      seen_reset = 1;
      in_reset = 1;
      clk_active = 0;
      high_edges = 0;
      reset_state();
    end else if (in_reset && seen_reset) begin
      high_edges++;
      if (high_edges == 4) begin
        in_reset = 0;
        clk_active = 1;
        clk_t0_edge = clk_edge;
      end
    end

    // A reset cuts every commit still in transfer. One whose header comes well inside rst_n is kept for now.
    if (!clk_active) begin
      commit_t kept [$];
      kept.delete();
      foreach (commit_posts[i]) begin
        if (!commit_posts[i].cut && commit_posts[i].post_edge >= clk_reset_fall_edge + HELD_AFTER_FALL)
          kept.push_back(commit_posts[i]);
        else
          unresolved.push_back(commit_posts[i]);
      end
      commit_posts = kept;
    end

    if (clk_active) begin
      bit accepted;
      bit load;
      n = clk_edge;

      // Commits kept through rst_n: the top holds one that passed every node well before the release and sends
      // it once its crossing runs, so its arrival window starts now.
      if (n == clk_t0_edge) begin
        foreach (commit_posts[i]) begin
          if (!commit_posts[i].cut && commit_posts[i].post_edge < clk_t0_edge &&
              commit_posts[i].post_edge + HELD_BEFORE_RUN <= clk_t0_edge) begin
            commit_posts[i].held = 1;
            commit_posts[i].post_edge = clk_t0_edge;
          end
        end
      end

      // commit arrival windows
      while (commit_posts.size() > 0 && (commit_posts[0].cut || commit_posts[0].post_edge < clk_t0_edge)) begin
        unresolved.push_back(commit_posts[0]);
        void'(commit_posts.pop_front());
      end
      while (commit_posts.size() > 0 && n >= commit_posts[0].post_edge + COMMIT_LATE) begin
        decide_commit(commit_posts[0]);
        void'(commit_posts.pop_front());
      end

      // residual history
      for (int c = 0; c < 4; c++) begin
        if (res_valid[c]) residual[c] = res_data[c];
        history[c][n & 511] = residual[c];
      end

      // epoch filter
      accepted = 0;
      load = 0;
      if (smp_epoch) begin
        if (!have_accepted || (n - last_accepted) >= EPOCH_MIN_CYCLES) accepted = 1;
        else if (st_epoch_ignored != 16'hFFFF) st_epoch_ignored++;
      end
      if (accepted) begin
        if (have_accepted && (n - last_accepted) > EPOCH_MAX_CYCLES) st_long_interval = 1;
        have_accepted = 1;
        last_accepted = n;
        last_epoch_edge = n;
        accepted_total++;
        st_epoch_count++;
        if (st_pending && st_epoch_count[27:0] == pending_target) begin
          load = 1;
          st_pending = 0;
          last_load_edge = n;
          $display("[%t] reference: epoch %0d loads channels %b", $realtime, st_epoch_count, pending_mask);
        end
        for (int c = 0; c < 4; c++) epoch_channel(c, load && pending_mask[c], st_epoch_count[15:0]);
      end

      // samples
      for (int c = 0; c < 4; c++) begin
        sample_channel(c, smp_data, smp_valid);
        st_running[c] = running[c];
        st_filled[c] = (n - clk_t0_edge) >= longint'(delay[c]);
      end
    end
  end

endmodule
