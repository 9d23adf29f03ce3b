// Register ring driver and monitor
module olc_ring_bfm
  import olc_pkg::*;
  import olc_tb_pkg::*;
  import olc_ring_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);

  timeunit 1ns;
  timeprecision 1ps;

  ring_model model = new();
  expect_t   expect_ring [64];
  int        mismatches = 0;

  // reset tracking
  bit     seen_reset = 0;
  bit     in_reset = 1;
  int     high_edges = 0;
  longint fall_edge = -1;
  longint last_commit_ring_edge = -1000;
  longint last_commit_clk_edge = -1000;
  int     commits_sent = 0;
  int     bytes_sent = 0;

  initial begin
    ring_in_data = 0;
    ring_in_frame = 0;
    for (int e = 0; e < 64; e++) expect_ring[e] = '{default: 0};
  end

  // Queue a frame; see ring_model.
  function automatic int queue_frame(int op, int node, int addr, logic [31:0] data, int length = 6,
                                     longint not_before = -1, bit in_reset_ok = 0, bit check = 1);
    return model.queue_frame(op, node, addr, data, length, not_before, in_reset_ok, check);
  endfunction

  function automatic void queue_idle(int count, bit in_reset_ok = 0);
    model.queue_idle(count, in_reset_ok);
  endfunction

  // Write one register without waiting for the frame's return.
  task automatic write(int node, int addr, logic [31:0] data);
    void'(model.queue_frame(OP_WRITE, node, addr, data));
  endtask

  // Wait for a queued frame to come back, and return its data bytes.
  task automatic wait_frame(int id, output logic [31:0] data, output bit lost);
    int timeout;
    timeout = 0;
    while (!model.frame_done[id] && !model.frame_lost.exists(id)) begin
      @(posedge ring_clk);
      timeout++;
      if (timeout > 4000) begin
        fail($sformatf("ring frame %0d did not come back", id));
        break;
      end
    end
    lost = model.frame_lost.exists(id);
    data = model.frame_done[id] ? {model.returned[8 * id + 2], model.returned[8 * id + 3], model.returned[8 * id + 4], model.returned[8 * id + 5]} : 32'd0;
  endtask

  // Read one register, check it and return it.
  task automatic read(int node, int addr, output logic [31:0] data, input bit check = 1);
    int id;
    bit lost;
    wait_idle();
    id = model.queue_frame(OP_READ, node, addr, 0, 6, -1, 0, check);
    wait_frame(id, data, lost);
    if (lost) fail($sformatf("read of node %0d register %h was lost", node, addr));
  endtask

  // Wait until every queued byte has left.
  task automatic wait_idle();
    while (model.tx_queue.size() > 0) @(posedge ring_clk);
  endtask

  // Wait for a number of ring_clk edges.
  task automatic wait_edges(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // The next edge is taken by the ring nodes.
  function automatic bit active_at_next();
    return ring_rst_n && seen_reset && (!in_reset || high_edges >= 3);
  endfunction

  // Edge count and reset tracking.
  always @(posedge ring_clk) begin
    ring_edge = ring_edge + 1;
    if (!ring_rst_n) begin
      if (!in_reset || ring_active || !seen_reset) begin
        fall_edge = ring_edge;
        // Bytes still inside the nodes and commits still in transfer are cut.
        for (longint e = ring_edge - RING_LATENCY - 2; e <= ring_edge; e++) expect_ring[e & 63].care = 0;
        foreach (commit_posts[i]) if (commit_posts[i].post_ring_edge >= ring_edge - 40) commit_posts[i].cut = 1;
        foreach (model.frame_done[id]) if (!model.frame_done[id]) model.frame_lost[id] = 1;
      end
      seen_reset = 1;
      in_reset = 1;
      ring_active = 0;
      high_edges = 0;
      model.reset_shadows();
    end else if (in_reset && seen_reset) begin
      high_edges++;
      if (high_edges == 1) ring_reset_release_edge = ring_edge;
      if (high_edges == 4) begin
        in_reset = 0;
        ring_active = 1;
        ring_t0_edge = ring_edge;
      end
    end
  end

  // Drive the byte for the next edge.
  always @(posedge ring_clk) begin
    longint next;
    tx_byte_t entry;
    commit_t post;
    bit send;
    #3;
    next = ring_edge + 1;
    send = 0;
    if (model.tx_queue.size() > 0) begin
      entry = model.tx_queue[0];
      if (entry.not_before >= 0) send = next >= entry.not_before;
      else if (entry.in_reset || entry.position > 0) send = 1;
      else send = active_at_next();
    end
    if (send) begin
      void'(model.tx_queue.pop_front());
    end else begin
      entry = model.idle_byte(0);
      entry.frame = !seen_reset && $urandom_range(7) == 0;
      entry.expect_frame = entry.frame;
    end

    // Bytes taken before edge 3 after a ring reset are not judged.
    if (!active_at_next()) begin
      entry.care = 0;
      if (entry.frame_id != 0 && model.frame_done.exists(entry.frame_id)) model.frame_lost[entry.frame_id] = 1;
    end

    ring_in_data = entry.data;
    ring_in_frame = entry.frame;
    expect_ring[next & 63].data = entry.expect_data;
    expect_ring[next & 63].frame = entry.expect_frame;
    expect_ring[next & 63].care_data = entry.care_data;
    expect_ring[next & 63].care = entry.care;
    expect_ring[next & 63].frame_id = entry.frame_id;
    expect_ring[next & 63].position = entry.position;
    bytes_sent++;

    // post a commit as its header leaves
    if (entry.is_commit) post = model.queued_commits.pop_front();
    if (entry.is_commit && entry.care) begin
      commits_sent++;
      last_commit_clk_edge = clk_edge;
      post.post_edge = clk_edge;
      post.post_ring_edge = next;
      post.count_at_post = st_epoch_count;
      post.dropped = (next - last_commit_ring_edge) < 32;
      if (post.dropped && (next - last_commit_ring_edge) > 8)
        bench_fault("two COMMIT frames between 8 and 32 ring_clk cycles apart");
      post.cut = 0;
      last_commit_ring_edge = next;
      commit_posts.push_back(post);
    end
  end

  // Compare ring_out with the byte that entered ten edges earlier.
  always @(negedge ring_clk) begin
    longint source;
    expect_t expected;
    source = ring_edge + 1 - RING_LATENCY;
    if (source > 0 && ring_rst_n && ring_active) begin
      expected = expect_ring[source & 63];
      if (expected.care) begin
        if (ring_out_frame !== expected.frame || ((ring_out_data ^ expected.data) & expected.care_data) !== 8'h00) begin
          mismatches++;
          if (mismatches <= 10)
            fail($sformatf("ring_out byte %0d of frame %0d: %h frame %b, expected %h frame %b (care %h)",
                           expected.position, expected.frame_id, ring_out_data, ring_out_frame, expected.data,
                           expected.frame, expected.care_data));
        end
        if (expected.frame_id != 0 && model.frame_done.exists(expected.frame_id)) begin
          model.returned[8 * longint'(expected.frame_id) + expected.position] = ring_out_data;
          if (expected.position == 5) model.frame_done[expected.frame_id] = 1;
        end
      end
    end
  end

endmodule
