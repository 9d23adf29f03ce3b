// Credit link testbench
module credit_link_tb;

  import olc_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 0;
  logic rst_pin = 0;

  always #4.255 clk = ~clk;

  // Distribute the reset as the top and the partitions do
  logic       rst_n_sync;
  logic       top_rst_n;
  logic [3:0] chan_rst_n;

  olc_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_pin),
    .rst_n_out (rst_n_sync)
  );

  always_ff @(posedge clk) begin
    top_rst_n <= rst_n_sync;
    chan_rst_n <= {4{rst_n_sync}};
  end

  // Stimulus
  logic [3:0] release_slot = 0;
  int         busy_percent = 0;
  int         ready_percent = 100;
  bit         ready_hold = 0;

  // Link signals of every channel
  logic [3:0]       rd_credit_q;
  logic [3:0]       take;
  logic [3:0][3:0]  credits;
  logic [3:0]       chan_rd_credit;
  logic [3:0]       fifo_credit;
  logic [3:0][63:0] link_data;
  logic [3:0]       link_valid;
  logic [3:0]       link_last;
  logic [3:0]       pop;
  logic [3:0]       not_empty;
  logic [3:0][63:0] head_data;
  logic [3:0]       head_last;
  logic [3:0]       chan_rd_valid;
  logic [3:0]       moving;
  int               stored [4];
  int               in_flight [4];

  // Lag word at one memory address, distinct for every channel and memory
  function automatic logic [63:0] lag_word(int channel, int address, bit odd);
    return {8'(channel), 7'd0, odd, 16'(address), 16'hA5C3 ^ 16'(address), 8'(channel * 16 + 1), 8'(odd)};
  endfunction

  for (genvar c = 0; c < 4; c++) begin : g_link
    logic                      even_busy;
    logic                      odd_busy;
    logic                      read_request;
    logic                      read_odd;
    logic [LAG_MEM_ADDR_W-1:0] read_addr;
    logic [LAG_MEM_ADDR_W-1:0] address [3];
    logic [63:0]               even_data;
    logic [63:0]               odd_data;
    logic [63:0]               rd_data;
    logic                      rd_valid;
    logic                      rd_last;
    logic                      slot_freed;
    logic [15:0]               records;
    logic [2:0]                read_slot;

    // Take memory cycles at random, as the RMW does
    always_ff @(posedge clk) begin
      even_busy <= $urandom_range(99) < busy_percent;
      odd_busy <= $urandom_range(99) < busy_percent;
    end

    // Return read data three cycles after the read
    always_ff @(posedge clk) begin
      address[0] <= read_addr;
      address[1] <= address[0];
      address[2] <= address[1];
    end

    assign even_data = lag_word(c, int'(address[2]), 0);
    assign odd_data = lag_word(c, int'(address[2]), 1);

    // Partition input register, without a reset as in olc_chan
    always_ff @(posedge clk) begin
      rd_credit_q[c] <= chan_rd_credit[c];
    end

    olc_readout u_readout (
      .clk              (clk),
      .rst_n            (chan_rst_n[c]),
      .chan_id          (2'(c)),
      .slot_released    (release_slot[c]),
      .read_slot        (read_slot),
      .first_epoch      (16'hE000 + 16'(c)),
      .first_code_phase (16'hC000 + 16'(c)),
      .overruns         (4'd0),
      .intervals        (11'(c + 1)),
      .short            (1'b0),
      .res_invalid      (1'b0),
      .even_busy        (even_busy),
      .odd_busy         (odd_busy),
      .read_request     (read_request),
      .read_odd         (read_odd),
      .read_addr        (read_addr),
      .even_data        (even_data),
      .odd_data         (odd_data),
      .rd_data          (rd_data),
      .rd_valid         (rd_valid),
      .rd_last          (rd_last),
      .rd_credit        (rd_credit_q[c]),
      .slot_freed       (slot_freed),
      .records          (records)
    );

    olc_strip_stage u_strip (
      .clk            (clk),
      .rst_n          (top_rst_n),
      .smp_data       (8'd0),
      .smp_valid      (1'b0),
      .epoch          (1'b0),
      .load           (1'b0),
      .stage          (1'b0),
      .chan_smp_data  (),
      .chan_smp_valid (),
      .chan_smp_epoch (),
      .chan_cfg_load  (),
      .chan_cfg_stage (),
      .chan_rd_credit (chan_rd_credit[c]),
      .chan_rd_data   (rd_data),
      .chan_rd_valid  (rd_valid),
      .chan_rd_last   (rd_last),
      .credit         (fifo_credit[c]),
      .rd_data        (link_data[c]),
      .rd_valid       (link_valid[c]),
      .rd_last        (link_last[c])
    );

    olc_rx_fifo u_fifo (
      .clk        (clk),
      .rst_n      (top_rst_n),
      .scan_en    (1'b0),
      .write      (link_valid[c]),
      .write_data (link_data[c]),
      .write_last (link_last[c]),
      .pop        (pop[c]),
      .not_empty  (not_empty[c]),
      .head_data  (head_data[c]),
      .head_last  (head_last[c]),
      .credit     (fifo_credit[c])
    );

    // Probes into the partition counter and the FIFO pointers
    assign take[c] = u_readout.take;
    assign credits[c] = u_readout.credits;
    assign chan_rd_valid[c] = rd_valid;
    assign moving[c] = u_fifo.load_head;
    assign stored[c] = int'(4'(u_fifo.write_ptr - u_fifo.read_ptr));
    assign in_flight[c] = int'(u_readout.access_valid) + int'(u_readout.memory_valid)
                        + int'(u_readout.register_valid) + int'(rd_valid) + int'(link_valid[c]);
  end

  logic        arb_valid;
  logic [63:0] arb_data;
  logic        arb_ready;
  logic [63:0] rdo_data;
  logic        rdo_valid;
  logic        rdo_ready = 0;

  olc_arbiter u_arbiter (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .not_empty (not_empty),
    .head_last (head_last),
    .head_data (head_data),
    .pop       (pop),
    .out_ready (arb_ready),
    .out_valid (arb_valid),
    .out_data  (arb_data)
  );

  olc_out_buffer u_out_buffer (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .in_valid  (arb_valid),
    .in_data   (arb_data),
    .in_ready  (arb_ready),
    .rdo_valid (rdo_valid),
    .rdo_data  (rdo_data),
    .rdo_ready (rdo_ready)
  );

  // Bookkeeping
  longint      cycle = 0;
  int          errors = 0;
  int          records_done = 0;
  logic [63:0] expected [4][$];
  int          released [4] = '{default: 0};
  int          pop_count [4] = '{default: 0};
  int          word_index = 0;
  int          record_channel = 0;
  bit          stalled = 0;
  logic [63:0] stalled_data;
  int          returning [4];
  longint      credit_with_take = 0;
  longint      write_move_credit = 0;
  longint      full_cycles = 0;
  bit          seen_reset = 0;

  // Print the first few errors of each kind
  int kind_errors [string];

  task automatic fail(string kind, string text);
    errors++;
    if (!kind_errors.exists(kind)) kind_errors[kind] = 0;
    kind_errors[kind]++;
    if (kind_errors[kind] <= 3) $display("credit_link: ERROR at cycle %0d: %s", cycle, text);
  endtask

  // Queue the record of one release
  task automatic expect_record(int c);
    int number;
    int slot;
    number = released[c] % 256;
    slot = number % SLOTS;
    expected[c].push_back({2'(c), 3'(slot), 11'(c + 1), 8'(number), 16'hE000 + 16'(c), 16'hC000 + 16'(c), 8'd0});
    for (int k = 0; k < LAGS; k++) expected[c].push_back(lag_word(c, slot * (LAGS / 2) + k / 2, k % 2));
    released[c]++;
  endtask

  // Forget every record in flight, as rst_n does
  task automatic flush();
    for (int c = 0; c < 4; c++) begin
      expected[c].delete();
      released[c] = 0;
      pop_count[c] = 0;
    end
    word_index = 0;
    stalled = 0;
  endtask

  always @(posedge clk) cycle++;

  // Check the link between edges
  always @(negedge clk) begin
    bit transfer;
    // Registers start at random, so checks begin after the first reset
    if (top_rst_n !== 1'b1 || chan_rst_n !== 4'hF || !seen_reset) begin
      if (top_rst_n === 1'b0) begin
        seen_reset = 1;
        flush();
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        // Every word in the entries stands for a credit spent and not had back
        returning[c] = int'(fifo_credit[c]) + int'(chan_rd_credit[c]) + int'(rd_credit_q[c]);
        if (int'(credits[c]) + in_flight[c] + stored[c] + returning[c] != RX_FIFO_DEPTH)
          fail("count", $sformatf("channel %0d: %0d credits, %0d words in flight, %0d entries and %0d credits returning do not add up to %0d",
                         c, credits[c], in_flight[c], stored[c], returning[c], RX_FIFO_DEPTH));
        if (stored[c] > RX_FIFO_DEPTH || (stored[c] == RX_FIFO_DEPTH && link_valid[c]))
          fail("overflow", $sformatf("channel %0d: a word is written into %0d full entries", c, stored[c]));
        if (rd_credit_q[c] && take[c]) credit_with_take++;
        if (link_valid[c] && moving[c] && fifo_credit[c]) write_move_credit++;
        if (stored[c] == RX_FIFO_DEPTH && not_empty[c]) full_cycles++;

        // rd_last on exactly the last word of a record
        if (pop[c]) begin
          if (head_last[c] !== (pop_count[c] == LAGS))
            fail("last", $sformatf("channel %0d: rd_last is %b on word %0d of a record", c, head_last[c], pop_count[c]));
          pop_count[c] = (pop_count[c] == LAGS) ? 0 : pop_count[c] + 1;
        end
      end

      // rdo_* holds until it is taken
      if (stalled && (rdo_valid !== 1'b1 || rdo_data !== stalled_data)) fail("handshake", "rdo_* changed without a transfer");
      transfer = rdo_valid && rdo_ready;
      stalled = rdo_valid && !rdo_ready;
      stalled_data = rdo_data;

      // Records whole and in order
      if (transfer) begin
        logic [63:0] want;
        if (word_index == 0) record_channel = int'(rdo_data[63:62]);
        if (expected[record_channel].size() == 0) begin
          fail("record", $sformatf("channel %0d word %0d with no word due: %h", record_channel, word_index, rdo_data));
        end else begin
          want = expected[record_channel].pop_front();
          if (rdo_data !== want)
            fail("record", $sformatf("channel %0d word %0d is %h, expected %h", record_channel, word_index, rdo_data, want));
        end
        word_index = (word_index == LAGS) ? 0 : word_index + 1;
        if (word_index == 0) records_done++;
      end
    end
  end

  // Drive rdo_ready for the next edge
  always @(posedge clk) begin
    #1;
    rdo_ready = !ready_hold && ($urandom_range(99) < ready_percent);
  end

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic release_channels(logic [3:0] mask);
    @(posedge clk);
    #2;
    release_slot = mask;
    for (int c = 0; c < 4; c++) if (mask[c]) expect_record(c);
    @(posedge clk);
    #2;
    release_slot = 0;
  endtask

  function automatic int words_due();
    return expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size();
  endfunction

  task automatic drain(int limit);
    int waited = 0;
    while (waited < limit && words_due() > 0) begin
      @(posedge clk);
      waited++;
    end
    if (waited == limit) begin
      fail("drain", $sformatf("%0d words did not leave rdo_* within %0d cycles", words_due(), limit));
      flush();
    end
    cycles(20);
  endtask

  task automatic reset_pin(int low_cycles);
    @(posedge clk);
    #2;
    rst_pin = 0;
    cycles(low_cycles);
    #2;
    rst_pin = 1;
    while (top_rst_n !== 1'b1) @(posedge clk);
  endtask

  // Check the first cycle out of reset
  task automatic check_reset_state(string name);
    @(negedge clk);
    for (int c = 0; c < 4; c++)
      if (credits[c] !== 4'(RX_FIFO_DEPTH) || stored[c] != 0 || not_empty[c] !== 1'b0 || returning[c] != 0 || in_flight[c] != 0)
        fail("reset", $sformatf("%s: channel %0d leaves reset with %0d credits, %0d entries, head %b, %0d credits returning, %0d words in flight",
                       name, c, credits[c], stored[c], not_empty[c], returning[c], in_flight[c]));
  endtask

  // Time the credit of every word of one record
  task automatic test_loop();
    longint takes [$];
    longint returns [$];
    longint first_sent = -1;
    longint last_sent = 0;
    longint last_out = 0;
    int     loop;
    $display("credit_link: one record on channel 0, rdo_ready high, memories free");
    ready_percent = 100;
    busy_percent = 0;
    release_channels(4'b0001);
    fork
      begin : watch
        forever begin
          @(negedge clk);
          if (take[0]) takes.push_back(cycle);
          if (rd_credit_q[0]) returns.push_back(cycle);
          if (chan_rd_valid[0]) begin
            if (first_sent < 0) first_sent = cycle;
            last_sent = cycle;
          end
          if (rdo_valid && rdo_ready) last_out = cycle;
        end
      end
      drain(2000);
    join_any
    disable watch;

    // The counter has the credit back one cycle after rd_credit_q
    if (takes.size() != LAGS + 1 || returns.size() != LAGS + 1) begin
      fail("loop", $sformatf("%0d credits taken and %0d returned for a record of %0d words", takes.size(), returns.size(), LAGS + 1));
    end else begin
      for (int k = 0; k <= LAGS; k++) begin
        loop = int'(returns[k] + 1 - takes[k]);
        if (loop != (k == 0 ? 7 : 10))
          fail("loop", $sformatf("the credit loop of %s is %0d cycles, not %0d", k == 0 ? "the header" : $sformatf("lag word %0d", k - 1),
                         loop, k == 0 ? 7 : 10));
      end
      $display("credit_link: credit loop %0d cycles for the header, %0d for a lag word", returns[0] + 1 - takes[0], returns[1] + 1 - takes[1]);
    end
    $display("credit_link: the record takes %0d cycles on rd_*, and its last word reaches rdo_* %0d cycles after rd_*",
             last_sent - first_sent + 1, last_out - last_sent);
  endtask

  task automatic test_four();
    longint start;
    $display("credit_link: one record on each channel at once, rdo_ready high");
    ready_percent = 100;
    busy_percent = 0;
    start = cycle + 1;
    release_channels(4'b1111);
    drain(2000);
    $display("credit_link: four records leave rdo_* within %0d cycles of the release", cycle - 20 - start);
  endtask

  // Fill every FIFO and the output buffer, then let them go
  task automatic test_stall(int hold);
    $display("credit_link: rdo_ready low for %0d cycles with two records on each channel", hold);
    ready_hold = 1;
    release_channels(4'b1111);
    release_channels(4'b1111);
    cycles(hold);
    @(negedge clk);
    for (int c = 0; c < 4; c++) begin
      $display("credit_link: channel %0d holds %0d entries and head %b with %0d credits left", c, stored[c], not_empty[c], credits[c]);
      if (stored[c] != RX_FIFO_DEPTH || !not_empty[c] || credits[c] != 0 || in_flight[c] != 0 || returning[c] != 0)
        fail("stall", $sformatf("channel %0d is not full and still after the stall", c));
    end
    if (!rdo_valid || !u_out_buffer.spare_valid) fail("stall", "the output buffer is not full after the stall");
    ready_hold = 0;
    ready_percent = 100;
    drain(4000);
  endtask

  task automatic test_random(int rounds);
    $display("credit_link: %0d rounds with rdo_ready at 40 to 100%% and memories busy up to 60%%", rounds);
    for (int round = 0; round < rounds; round++) begin
      ready_percent = $urandom_range(100, 40);
      busy_percent = $urandom_range(60);
      if ($urandom_range(4) == 0) begin
        ready_hold = 1;
        fork
          begin
            cycles($urandom_range(600, 50));
            ready_hold = 0;
          end
        join_none
      end
      release_channels(4'($urandom_range(15, 1)));
      cycles($urandom_range(120));
      if ($urandom_range(3) == 0) release_channels(4'($urandom_range(15, 1)));
      drain(20000);
    end
    ready_hold = 0;
  endtask

  // rst_n in every cycle of a transfer of four records
  task automatic test_resets(int low_cycles);
    $display("credit_link: rst_n low for %0d cycles at each of 140 offsets into a transfer", low_cycles);
    for (int offset = 0; offset < 140; offset++) begin
      ready_percent = 30 + (offset % 7) * 10;
      busy_percent = (offset % 3) * 20;
      release_channels(4'b1111);
      release_channels(4'($urandom_range(15)));
      cycles(offset);
      reset_pin(low_cycles);
      check_reset_state($sformatf("reset at offset %0d", offset));
      ready_percent = 100;
      busy_percent = 0;
      release_channels(4'($urandom_range(15, 1)));
      drain(4000);
    end
  endtask

  initial begin
    cycles(20);
    rst_pin = 1;
    while (top_rst_n !== 1'b1) @(posedge clk);
    check_reset_state("first reset");
    test_loop();
    test_four();
    test_stall(5000);
    test_random(60);
    test_resets(16);
    test_resets(3);
    $display("credit_link: %0d records checked, %0d cycles with a credit returned as one is taken, %0d with a write, a move and a credit together, %0d with full entries",
             records_done, credit_with_take, write_move_credit, full_cycles);
    foreach (kind_errors[kind]) $display("credit_link: %0d errors of kind %s", kind_errors[kind], kind);
    if (errors == 0) $display("CREDIT LINK PASS");
    else $display("CREDIT LINK FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
