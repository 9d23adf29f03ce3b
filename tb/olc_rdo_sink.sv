// Readout sink and record checker
module olc_rdo_sink
  import olc_pkg::*;
  import olc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] rdo_data,
  input  logic        rdo_valid,
  output logic        rdo_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  // A channel passed over by the arbiter must have had its record ready this long before the decision.
  localparam int ROUND_ROBIN_MARGIN = 200;

  bit          seen_reset = 0;
  int          low_edges = 0;
  int          high_edges = 0;
  bit          judged = 0;

  bit          previous_stalled = 0;
  logic [63:0] previous_data = 0;

  int          word_index = 0;
  int          record_chan = 0;
  int          last_chan = -1;
  longint      decision_edge = 0;
  longint      words_total = 0;
  longint      records_total = 0;
  int          word_mismatches = 0;
  int          overrun_low [4] = '{default: 0};
  int          overrun_high [4] = '{default: 0};
  int          stall_left = 0;
  int          recover_left = 0;
  int          stalls = 0;
  int          longest_stall = 0;

  initial rdo_ready = 0;

  // Forget every record in flight, as rst_n does.
  function automatic void flush();
    for (int c = 0; c < 4; c++) begin
      expected_words[c].delete();
      expected_info[c].delete();
      records_received[c] = 0;
      record_partial[c] = 0;
      overrun_low[c] = 0;
      overrun_high[c] = 0;
    end
    word_index = 0;
    last_chan = -1;
    previous_stalled = 0;
  endfunction

  // Overrun events up to and including a clk edge.
  function automatic int overruns_until(int c, longint cycle);
    int count = 0;
    foreach (overrun_edges[c][i]) if (overrun_edges[c][i] <= cycle) count++;
    return count;
  endfunction

  // Check a header against the expected one.
  function automatic void check_header(logic [63:0] word, longint cycle);
    int c;
    logic [63:0] expected;
    logic [63:0] mask;
    record_info_t info;
    int field;
    int low;
    int high;

    c = word[63:62];
    if (expected_words[c].size() == 0) begin
      fail($sformatf("record header with no record due on channel %0d: %s", c, header_text(word)));
      record_chan = c;
      word_index = 1;
      record_partial[c] = 1;
      return;
    end
    expected = expected_words[c].pop_front();
    info = expected_info[c].pop_front();

    // round robin
    if (last_chan >= 0 && !expected_from_file) begin
      for (int step = 1; step < 4; step++) begin
        int other;
        other = (last_chan + step) % 4;
        if (other == c) break;
        if (expected_info[other].size() > 0 && expected_info[other][0].close_edge + ROUND_ROBIN_MARGIN <= decision_edge)
          fail($sformatf("arbiter served channel %0d after channel %0d while channel %0d had a record ready since cycle %0d",
                         c, last_chan, other, expected_info[other][0].close_edge));
      end
    end

    // overrun field, whose counting point the register table leaves open
    mask = expected_from_file ? 64'hFFFF_FFFF_FFFF_FFFF : ~64'h0000_0000_0000_00F0;
    if (!expected_from_file) begin
      field = word[7:4];
      low = overrun_low[c] + field;
      high = (field == 15) ? overruns_until(c, cycle) : overrun_high[c] + field;
      if (low < info.overruns_before_close) low = info.overruns_before_close;
      if (high > overruns_until(c, cycle)) high = overruns_until(c, cycle);
      if (low > high)
        fail($sformatf("channel %0d record %0d reports %0d overruns; %0d to %0d are possible", c, info.seq, field,
                       info.overruns_before_close - overrun_low[c], overruns_until(c, cycle) - overrun_low[c]));
      overrun_low[c] = low;
      overrun_high[c] = (high < low) ? low : high;
    end
    if (word[7:4] != 0) $display("[%t] channel %0d record %0d reports %0d overruns", $realtime, c, word[47:40], word[7:4]);
    if (((word ^ expected) & mask) != 0) begin
      fail($sformatf("channel %0d header mismatch\n  got      %h %s\n  expected %h %s", c, word, header_text(word),
                     expected, header_text(expected)));
    end
    record_chan = c;
    word_index = 1;
    record_partial[c] = 1;
    last_record[c][0] = word;
  endfunction

  // Check a lag word.
  function automatic void check_lag(logic [63:0] word);
    logic [63:0] expected;
    int c;
    c = record_chan;
    if (expected_words[c].size() == 0) begin
      fail($sformatf("channel %0d lag word %0d with no word due: %h", c, word_index - 1, word));
      return;
    end
    last_record[c][word_index] = word;
    expected = expected_words[c].pop_front();
    if (word != expected) begin
      word_mismatches++;
      if (word_mismatches <= 20)
        fail($sformatf("channel %0d lag %0d: I %0d Q %0d, expected I %0d Q %0d", c, word_index - 1,
                       $signed(word[63:32]), $signed(word[31:0]), $signed(expected[63:32]), $signed(expected[31:0])));
    end
  endfunction

  // Reset tracking.
  always @(posedge clk) begin
    if (!rst_n) begin
      seen_reset = 1;
      low_edges++;
      high_edges = 0;
    end else begin
      if (seen_reset && low_edges > 0) flush();
      low_edges = 0;
      if (seen_reset) high_edges++;
      if (high_edges >= 4) judged = 1;
    end
  end

  // Check the handshake and take words.
  always @(negedge clk) begin
    bit transfer;
    transfer = rdo_valid === 1'b1 && rdo_ready === 1'b1;

    if (judged && low_edges >= 8 && rdo_valid !== 1'b0) fail("rdo_valid is not low while rst_n holds the block in reset");

    if (judged && rst_n && high_edges >= 4) begin
      if (previous_stalled) begin
        if (rdo_valid !== 1'b1) fail("rdo_valid fell without a transfer");
        else if (rdo_data !== previous_data) fail($sformatf("rdo_data changed from %h to %h while stalled", previous_data, rdo_data));
      end
      if (rdo_valid === 1'b1 && $isunknown(rdo_data)) fail("rdo_data is unknown while rdo_valid is high");
      if ($isunknown(rdo_valid)) fail("rdo_valid is unknown after reset");
      previous_stalled = rdo_valid === 1'b1 && rdo_ready !== 1'b1;
      previous_data = rdo_data;

      if (transfer && !readout_unchecked) begin
        words_total++;
        if (word_index == 0) begin
          check_header(rdo_data, clk_edge + 1);
        end else begin
          check_lag(rdo_data);
          word_index++;
          if (word_index == LAGS - 3) decision_edge = clk_edge + 1;
        end
        if (word_index == LAGS + 1) begin
          records_received[record_chan]++;
          record_partial[record_chan] = 0;
          records_total++;
          last_chan = record_chan;
          word_index = 0;
        end
      end
    end else begin
      previous_stalled = 0;
    end
  end

  // Drive rdo_ready for the next edge.
  always @(posedge clk) begin
    #1;
    if (!rst_n || high_edges < 3) begin
      rdo_ready = 0;
    end else if (ready_hold && word_index == 0) begin
      rdo_ready = 0;
      ready_held = 1;
    end else if (stall_left > 0) begin
      stall_left--;
      rdo_ready = 0;
    end else if (stall_per_mille > 0 && recover_left == 0 && $urandom_range(999) < stall_per_mille) begin
      // Every stall is followed by as long a stretch without one, so the backlog stays well under eight slots.
      stall_left = $urandom_range(stall_max, stall_min);
      recover_left = stall_left;
      stalls++;
      if (stall_left > longest_stall) longest_stall = stall_left;
      rdo_ready = 0;
    end else begin
      if (recover_left > 0) recover_left--;
      ready_held = 0;
      rdo_ready = $urandom_range(99) < ready_percent;
    end
  end

endmodule
