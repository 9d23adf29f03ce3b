// Register ring frames and shadows
package olc_ring_pkg;

  import olc_pkg::*;
  import olc_tb_pkg::*;

  typedef struct {
    logic [7:0] data;
    logic       frame;
    logic [7:0] expect_data;
    logic       expect_frame;
    logic [7:0] care_data;
    bit         care;
    bit         in_reset;
    longint     not_before;
    int         frame_id;
    int         position;
    bit         is_commit;
  } tx_byte_t;

  typedef struct {
    logic [7:0] data;
    logic       frame;
    logic [7:0] care_data;
    bit         care;
    int         frame_id;
    int         position;
  } expect_t;

  // Frame building and register shadows are a class so that Verilator compiles them once, out of line.
  class ring_model;

    logic [31:0] shadow [NODES][256];
    tx_byte_t    tx_queue [$];
    commit_t     queued_commits [$];
    logic [7:0]  returned [longint];
    bit          frame_done [int];
    bit          frame_lost [int];
    int          next_frame_id = 1;

    function new();
      reset_shadows();
    endfunction

    // Return every shadow to its reset value.
    function void reset_shadows();
      for (int a = 0; a < 256; a++) begin
        shadow[0][a] = 0;
        for (int c = 1; c < NODES; c++) shadow[c][a] = chan_default(a);
      end
    endfunction

    // Register value a read returns, or 'x where it depends on timing.
    function logic [31:0] read_value(int node, int addr, output logic [31:0] care);
      logic [31:0] value;
      bit fresh;
      care = 32'hFFFF_FFFF;
      fresh = ring_active && (ring_edge - ring_t0_edge) < 20;
      value = 0;
      if (node == 0) begin
        case (addr)
          0: value = TOP_ID;
          TOP_STATUS: value = {20'd0, st_filled, 3'd0, st_long_interval, st_dropped, st_replaced, st_late, st_pending};
          TOP_EPOCH_COUNT: value = st_epoch_count;
          TOP_EPOCH_IGNORED: value = {16'd0, st_epoch_ignored};
          default: value = top_writable(addr) ? shadow[0][addr] : 32'd0;
        endcase
        if (addr >= TOP_STATUS && addr <= TOP_EPOCH_IGNORED && fresh) care = 0;
      end else begin
        case (addr)
          CHAN_ID: value = {22'd0, 2'(node - 1), 8'(LAGS)};
          CHAN_STATUS: begin
            value = {st_overruns[node - 1], 13'd0, st_res_invalid[node - 1], st_stage_missed[node - 1],
                     st_running[node - 1]};
            care = 32'hFFFF_FFFD;
            if (!st_stage_unknown[node - 1]) care[1] = 1;
          end
          CHAN_RECORDS: value = {16'd0, st_records[node - 1]};
          default: value = chan_writable(addr) ? shadow[node][addr] : 32'd0;
        endcase
        if ((addr == CHAN_STATUS || addr == CHAN_RECORDS) && fresh) care = 0;
      end
      return value;
    endfunction

    // Queue one frame; writes take effect in the shadows at once, in frame order.
    function int queue_frame(int op, int node, int addr, logic [31:0] data, int length = 6,
                                       longint not_before = -1, bit in_reset_ok = 0, bit check = 1);
      logic [7:0]  bytes [6];
      logic [7:0]  out_bytes [6];
      logic [31:0] value;
      logic [31:0] care;
      bit          acknowledge;
      bit          answered;
      bit          commit;
      commit_t     post;
      int          id;

      bytes[0] = {op[1:0], node[2:0], 1'b0, 2'b00};
      bytes[1] = addr[7:0];
      bytes[2] = data[31:24];
      bytes[3] = data[23:16];
      bytes[4] = data[15:8];
      bytes[5] = data[7:0];
      out_bytes = bytes;
      care = 32'hFFFF_FFFF;
      acknowledge = 0;
      answered = 0;
      commit = 0;
      post.dropped = 0;
      post.cut = 0;
      post.held = 0;

      if (op == OP_WRITE && (node < NODES || node == BROADCAST)) acknowledge = 1;
      if (op == OP_READ && node < NODES) begin
        acknowledge = 1;
        answered = 1;
        value = read_value(node, addr, care);
        out_bytes[2] = value[31:24];
        out_bytes[3] = value[23:16];
        out_bytes[4] = value[15:8];
        out_bytes[5] = value[7:0];
      end
      out_bytes[0][2] = acknowledge;

      // apply a complete write to the shadows, unless it is sent where no node takes it
      if (op == OP_WRITE && length == 6 && !in_reset_ok) begin
        // Take a commit's set before the frame's own write, since a broadcast COMMIT also writes CODE_PHASE.
        if ((node == 0 || node == BROADCAST) && addr == TOP_COMMIT) begin
          logic [31:0] regs [16];
          commit = 1;
          post.mask = data[31:28];
          post.target = data[27:0];
          for (int c = 0; c < 4; c++) begin
            for (int k = 0; k < 16; k++) regs[k] = shadow[c + 1][k];
            post.chan[c] = chan_cfg_of(regs);
            for (int k = 0; k < 16; k++) regs[k] = shadow[0][TOP_MODEL + 16 * c + k];
            post.model[c] = model_cfg_of(regs);
          end
        end
        for (int target = 0; target < NODES; target++) begin
          if (node != target && node != BROADCAST) continue;
          if (store_is_ambiguous(target, addr, data))
            bench_fault($sformatf("write of %h to node %0d register %h has no single stored value", data, target, addr));
          if (target == 0 && top_writable(addr)) shadow[0][addr] = top_store(addr, data);
          if (target > 0 && chan_writable(addr)) shadow[target][addr] = chan_store(addr, data);
        end
      end

      id = next_frame_id++;
      for (int position = 0; position < length; position++) begin
        tx_byte_t entry;
        entry.data = bytes[position];
        entry.frame = (position == 0);
        entry.expect_data = out_bytes[position];
        entry.expect_frame = (position == 0);
        entry.care_data = 8'hFF;
        if (position >= 2 && answered) entry.care_data = check ? care[8 * (5 - position) +: 8] : 8'h00;
        entry.care = (length == 6);
        entry.in_reset = in_reset_ok;
        entry.not_before = (position == 0) ? not_before : -1;
        entry.frame_id = id;
        entry.position = position;
        entry.is_commit = commit && position == 0;
        tx_queue.push_back(entry);
      end
      if (commit) queued_commits.push_back(post);
      if (length == 6) frame_done[id] = 0;
      return id;
    endfunction

    // A random byte with no frame marker.
    function tx_byte_t idle_byte(bit in_reset_ok);
      tx_byte_t entry;
      entry.data = 8'($urandom);
      entry.frame = 0;
      entry.expect_data = entry.data;
      entry.expect_frame = 0;
      entry.care_data = 8'hFF;
      entry.care = 1;
      entry.in_reset = in_reset_ok;
      entry.not_before = -1;
      entry.frame_id = 0;
      entry.position = 0;
      entry.is_commit = 0;
      return entry;
    endfunction

    // Queue idle bytes.
    function void queue_idle(int count, bit in_reset_ok = 0);
      for (int i = 0; i < count; i++) tx_queue.push_back(idle_byte(in_reset_ok));
    endfunction

  endclass

endpackage
