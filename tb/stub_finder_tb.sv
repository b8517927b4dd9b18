// Stub finder testbench

module stub_finder_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIM_DEPTH = 1 << 17;
  localparam int EXPECT_DEPTH = 1 << 17;
  localparam int MAX_CROSSINGS = 1 << 14;
  localparam int MAX_STUBS = 512;
  localparam int DRAIN_CYCLES = 200;
  localparam int PROGRESS_CROSSINGS = 100;
  localparam logic [47:0] END_WORD = 48'hffff_ffff_ffff;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic   [3:0] lane_inner_valid = '0;
  logic [127:0] lane_inner_data = '0;
  logic   [3:0] lane_outer_valid = '0;
  logic [127:0] lane_outer_data = '0;
  logic         stub_valid;
  logic  [47:0] stub_data;
  logic         stub_ready;
  logic  [95:0] readout_in;
  logic  [95:0] readout_out;
  logic  [11:0] scan_out;

  stub_finder dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (12'd0),
    .scan_out         (scan_out),
    .lane_inner_valid (lane_inner_valid),
    .lane_inner_data  (lane_inner_data),
    .lane_outer_valid (lane_outer_valid),
    .lane_outer_data  (lane_outer_data),
    .stub_valid       (stub_valid),
    .stub_data        (stub_data),
    .stub_ready       (stub_ready),
    .readout_in       (readout_in),
    .readout_out      (readout_out)
  );

  // Clock
  real period_ns = 7.3;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.3;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Crossing state
  int          next_crossing = 0;
  int          segment_limit = 0;
  int          segment = 0;
  int          open_crossing = -1;
  logic [47:0] open_header = '0;
  logic [47:0] lists [0:1][0:MAX_STUBS-1];
  int          received_count = 0;
  logic  [2:0] last_slice = '0;
  int          matched_crossings = 0;
  int          lost_crossings = 0;
  int          drain_cycles = 0;
  logic        window_open = 1'b0;
  logic        window_closed = 1'b0;
  real         window_start_ns = 0.0;
  real         window_end_ns = 0.0;
  longint      window_hits = 0;
  logic        rst_was_high = 1'b0;
  logic        word_since_reset = 1'b0;
  logic  [7:0] missing_seen = '0;
  int          optional_compared = 0;
  int          optional_skipped = 0;
  int          optional_with_missing = 0;
  int          resyncs = 0;
  int          optional_crossings = 0;

  // Case files
  string       case_name = "workload";
  string       case_dir = "tests/cases";
  int          ready_random = 0;
  int          watchdog_cycles = 20000;
  logic [271:0] stimulus [0:STIM_DEPTH-1];
  logic  [47:0] expected [0:EXPECT_DEPTH-1];
  int          stim_count = 0;
  int          crossing_count = 0;
  int          crossing_start [0:MAX_CROSSINGS-1];
  int          window_crossings = 0;
  logic        failed = 1'b0;
  string       case_list [$];
  int          case_first_cycle [$];
  int          case_index = 0;

  task automatic fail(input string message);
    if (!failed)
      $display("BENCH FAIL %s", message);
    failed = 1'b1;
    $finish;
  endtask

  function automatic logic [47:0] control_of(input int crossing);
    return expected[crossing_start[crossing]];
  endfunction

  // Split a comma-separated case name into the cases run one after another
  function automatic void split_cases(input string names);
    int first;
    first = 0;
    for (int position = 0; position <= names.len(); position++)
      if (position == names.len() || names[position] == ",") begin
        case_list.push_back(names.substr(first, position - 1));
        first = position + 1;
      end
  endfunction

  // Find the first crossing of the next segment
  function automatic int segment_end(input int first);
    int crossing;
    crossing = first + 1;
    while (crossing < crossing_count && !expected[crossing_start[crossing]][20])
      crossing = crossing + 1;
    if (crossing > crossing_count)
      crossing = crossing_count;
    return crossing;
  endfunction

  initial begin
    int position;
    int count;
    int segments;
    int resets;
    logic [47:0] word;
    logic in_reset;
    logic after_first_reset;
    logic [271:0] line_kept;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("ready_random=%d", ready_random));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    if (ready_random != 0 && case_name == "workload")
      fail("ready_random must stay off in the workload case, since its figure needs stub_ready as the case gives it");

    split_cases(case_name);
    position = 0;
    foreach (case_list[part]) begin

      // Load stimulus behind the previous case
      // A case file starts with its cycle count, which lands on the previous case's last line, so
      // that line is kept aside and put back.
      line_kept = stimulus[stim_count];
      stimulus[stim_count] = 'x;
      if (!failed)
        $readmemh({case_dir, "/top_", case_list[part], ".stim"}, stimulus, stim_count);
      if (!failed && ($isunknown(stimulus[stim_count]) || stimulus[stim_count] == 0
                      || stim_count + stimulus[stim_count] >= STIM_DEPTH))
        fail($sformatf("stimulus file of case %s is missing or has no valid cycle count", case_list[part]));
      else if (!failed) begin
        count = stimulus[stim_count][31:0];
        stimulus[stim_count] = line_kept;
        case_first_cycle.push_back(stim_count);
        stim_count = stim_count + count;
      end

      // Index expected crossings
      if (!failed) begin
        expected[position] = 'x;
        $readmemh({case_dir, "/top_", case_list[part], ".expect"}, expected, position);
        word = expected[position];
      end
      while (!failed && word != END_WORD) begin
        if ($isunknown(word) || position + 3 + word[8:0] >= EXPECT_DEPTH || crossing_count >= MAX_CROSSINGS)
          fail($sformatf("expectation file of case %s is missing or ends without its end word", case_list[part]));
        else begin
          crossing_start[crossing_count] = position;
          crossing_count = crossing_count + 1;
          if (word[17])
            window_crossings = window_crossings + 1;
          if (word[21])
            optional_crossings = optional_crossings + 1;
          position = position + 3 + word[8:0];
          word = expected[position];
        end
      end
    end

    if (!failed) begin

      // Count resets against segments
      segments = 0;
      for (int crossing = 1; crossing < crossing_count; crossing++)
        if (expected[crossing_start[crossing]][20])
          segments = segments + 1;
      resets = 0;
      in_reset = 1'b0;
      after_first_reset = 1'b0;
      for (int line = 1; line <= stim_count; line++) begin
        if (!stimulus[line][264] && !in_reset && after_first_reset)
          resets = resets + 1;
        if (!stimulus[line][264])
          after_first_reset = 1'b1;
        in_reset = !stimulus[line][264];
      end
      if (resets != segments)
        $display("NOTE case %s has %0d resets after the first but %0d later segments", case_name, resets, segments);

      segment_limit = segment_end(0);
      $display("case %s: %0d cycles, %0d crossings, %0d resets, period %0.2f ns, ready_random %0d",
               case_name, stim_count, crossing_count, resets, period_ns, ready_random);
    end
    apply_line(0);
  end

  // Stimulus driver
  int   cycle = 0;
  logic ready_from_case = 1'b0;
  logic ready_pattern = 1'b1;

  assign stub_ready = ready_from_case & ready_pattern;

  task automatic apply_line(input int index);
    logic [271:0] line;
    if (index < stim_count) begin
      line = stimulus[index + 1];
      rst_n <= line[264];
      ready_from_case <= line[265];
      lane_inner_valid <= line[263:260];
      lane_outer_valid <= line[259:256];
      lane_inner_data <= line[255:128];
      lane_outer_data <= line[127:0];
    end else begin
      rst_n <= 1'b1;
      ready_from_case <= 1'b1;
      lane_inner_valid <= '0;
      lane_outer_valid <= '0;
      lane_inner_data <= '0;
      lane_outer_data <= '0;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    apply_line(cycle + 1);
    ready_pattern <= (ready_random == 0) || ($urandom % 4 != 0);
  end

  // Judge outputs only after three cycles of reset, because flops that start
  // from a random state may take that long to reach their reset values
  int   reset_low_cycles = 0;
  logic reset_acted = 1'b0;

  always @(posedge clk) begin
    if (!reset_acted) begin
      reset_low_cycles <= rst_n ? 0 : reset_low_cycles + 1;
      reset_acted <= !rst_n && reset_low_cycles >= 2;
    end
  end

  // Port checkers
  int readout_cycles;

  stream_checker #(
    .WIDTH (48)
  ) u_stream_checker (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (reset_acted),
    .valid  (stub_valid),
    .ready  (stub_ready),
    .data   (stub_data)
  );

  readout_checker #(
    .STAGES      (4),
    .SYNC_STAGES (2)
  ) u_readout_checker (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (reset_acted),
    .readout_in     (readout_in),
    .readout_out    (readout_out),
    .checked_cycles (readout_cycles)
  );

  // Sort a stub list ascending
  task automatic sort_list(input int which, input int count);
    logic [47:0] key;
    int j;
    for (int i = 1; i < count; i++) begin
      key = lists[which][i];
      j = i;
      while (j > 0 && lists[which][j-1] > key) begin
        lists[which][j] = lists[which][j-1];
        j = j - 1;
      end
      lists[which][j] = key;
    end
  endtask

  // Compare the received stubs of the open crossing
  task automatic close_crossing(input logic complete);
    logic [47:0] control;
    int count;
    int want;
    int got;
    int missing_count;
    int extra_count;
    logic [47:0] missing_word;
    logic [47:0] extra_word;
    logic [47:0] stub;
    int region;
    string name;

    // Keep the stubs of regions whose two lanes took part, when lanes may be lost
    control = control_of(open_crossing);
    count = 0;
    for (int i = 0; i < control[8:0]; i++) begin
      stub = expected[crossing_start[open_crossing] + 3 + i];
      region = stub[39:38];
      if (!control[21] || (!open_header[33 + region] && !open_header[37 + region])) begin
        lists[1][count] = stub;
        count = count + 1;
      end
    end
    name = $sformatf("crossing %0d (number %0d, header %h)", open_crossing, open_header[46:43], open_header);
    if (!complete)
      name = {name, " cut by reset"};

    if (complete && received_count != open_header[32:24])
      fail($sformatf("%s: header gives %0d stubs stored, %0d received", name, open_header[32:24], received_count));
    else if (complete && received_count != count)
      fail($sformatf("%s: %0d stubs expected, %0d received", name, count, received_count));
    else if (received_count > count)
      fail($sformatf("%s: %0d stubs expected, %0d received before reset", name, count, received_count));
    else if (!control[16]) begin

      // Merge both sorted lists
      sort_list(0, received_count);
      sort_list(1, count);
      want = 0;
      got = 0;
      missing_count = 0;
      extra_count = 0;
      missing_word = '0;
      extra_word = '0;
      while (want < count || got < received_count) begin
        if (want < count && got < received_count && lists[1][want] == lists[0][got]) begin
          want = want + 1;
          got = got + 1;
        end else if (got >= received_count || (want < count && lists[1][want] < lists[0][got])) begin
          if (missing_count == 0)
            missing_word = lists[1][want];
          missing_count = missing_count + 1;
          want = want + 1;
        end else begin
          if (extra_count == 0)
            extra_word = lists[0][got];
          extra_count = extra_count + 1;
          got = got + 1;
        end
      end

      // Allow stubs lost to a reset
      if (!complete)
        missing_count = 0;
      if (missing_count != 0 && extra_count != 0)
        fail($sformatf("%s: stub %h expected, %h received (%0d missing, %0d unexpected)",
                       name, missing_word, extra_word, missing_count, extra_count));
      else if (missing_count != 0)
        fail($sformatf("%s: stub %h expected, not received (%0d missing)", name, missing_word, missing_count));
      else if (extra_count != 0)
        fail($sformatf("%s: stub %h received, not expected (%0d unexpected)", name, extra_word, extra_count));
    end

    if (!failed) begin
      matched_crossings = matched_crossings + 1;
      if (matched_crossings % PROGRESS_CROSSINGS == 0)
        $display("%0.1f ns: %0d crossings matched", $realtime, matched_crossings);
    end
    open_crossing = -1;
  endtask

  task automatic take_header(input logic [47:0] header);
    logic [47:0] control;
    logic [47:0] want;
    logic [47:0] mask;
    logic  [3:0] tiles;
    logic  [7:0] missing;
    logic  [7:0] busy;
    int skipped;

    if (open_crossing >= 0)
      close_crossing(1'b1);
    if (failed)
      return;

    // Skip optional crossings that a stall or resync lost, but only to one of the same number
    skipped = 0;
    while (next_crossing < segment_limit) begin
      control = control_of(next_crossing);
      want = expected[crossing_start[next_crossing] + 1];
      if (!control[21] || (header[46:43] == want[46:43] && (!header[42] || control[19])))
        break;
      next_crossing = next_crossing + 1;
      skipped = skipped + 1;
    end
    optional_skipped = optional_skipped + skipped;
    if (next_crossing >= segment_limit) begin
      fail($sformatf("header %h received at %0.1f ns, none expected in segment %0d", header, $realtime, segment));
      return;
    end

    control = control_of(next_crossing);
    want = expected[crossing_start[next_crossing] + 1];
    mask = expected[crossing_start[next_crossing] + 2];
    if (((header ^ want) & mask) != 0) begin
      fail($sformatf("crossing %0d: header %h expected (mask %h), %h received at %0.1f ns",
                     next_crossing, want, mask, header, $realtime));
      return;
    end

    // Check the fields that a lost crossing leaves open
    missing = header[40:33];
    if (!control[21] || skipped != 0)
      missing_seen = '0;
    if (control[21]) begin
      busy = control[31:24] & ~missing;
      tiles = busy[3:0] | busy[7:4];
      if (header[42] != (skipped != 0)) begin
        fail($sformatf("crossing %0d: header %h after %0d lost crossings, resync flag %b", next_crossing, header,
                       skipped, header[42]));
        return;
      end
      if ((missing_seen & ~missing) != 0) begin
        fail($sformatf("crossing %0d: header %h gives lanes %b, missing in an earlier crossing of the stall",
                       next_crossing, header, missing_seen & ~missing));
        return;
      end
      if (header[3:0] != tiles) begin
        fail($sformatf("crossing %0d: header %h gives tiles %b, the lanes that took part give %b", next_crossing,
                       header, header[3:0], tiles));
        return;
      end
      missing_seen = missing_seen | missing;
      optional_compared = optional_compared + 1;
      if (missing != 0)
        optional_with_missing = optional_with_missing + 1;
      if (header[42]) begin
        resyncs = resyncs + 1;
        $display("%0.1f ns: resync to crossing %0d after %0d lost crossings", $realtime, next_crossing, skipped);
      end
    end

    // Measure the throughput window
    if (control[17]) begin
      window_open = 1'b1;
      window_start_ns = $realtime;
      window_hits = 0;
    end else if (window_open && !window_closed) begin
      window_hits = window_hits + control[47:32];
      if (control[18]) begin
        window_closed = 1'b1;
        window_end_ns = $realtime;
      end
    end

    open_crossing = next_crossing;
    open_header = header;
    next_crossing = next_crossing + 1;
    received_count = 0;
    last_slice = '0;
  endtask

  task automatic take_stub(input logic [47:0] word);
    logic [11:0] stub_time;
    logic  [2:0] slice;
    string name;

    if (open_crossing < 0) begin
      fail($sformatf("stub %h received at %0.1f ns before any header", word, $realtime));
      return;
    end
    if (received_count >= MAX_STUBS) begin
      fail($sformatf("crossing %0d: more than %0d stubs received", open_crossing, MAX_STUBS));
      return;
    end

    // Check fields that follow from the header
    stub_time = word[21:10];
    slice = stub_time[11] ? 3'd0 : stub_time[10:8];
    name = $sformatf("crossing %0d (header %h): stub %h", open_crossing, open_header, word);
    if (word[2:0] != 3'd0)
      fail({name, " has nonzero bits 2:0"});
    else if (word[46:43] != open_header[46:43])
      fail({name, " carries another crossing number"});
    else if (word[42:40] != slice)
      fail({name, " is in the wrong slice for its stub time"});
    else if (word[42:40] < last_slice)
      fail({name, " arrives after a higher slice"});
    else if (!open_header[{4'd0, word[39:38]}])
      fail({name, " comes from a tile that takes no part"});

    lists[0][received_count] = word;
    received_count = received_count + 1;
    last_slice = word[42:40];
  endtask

  task automatic finish_run;
    real figure;
    if (open_crossing >= 0)
      close_crossing(1'b1);
    if (failed)
      return;

    if (window_crossings > 0) begin
      if (!window_closed || window_end_ns <= window_start_ns) begin
        fail("measurement window not received");
        return;
      end
      figure = window_hits / (window_end_ns - window_start_ns) * 1000.0;
      $display("window: %0d hits in %0.1f ns", window_hits, window_end_ns - window_start_ns);
      if (case_name == "workload")
        $display("FIGURE mhits_per_s %0.1f", figure);
      else
        $display("FIGURE %s_mhits_per_s %0.1f", case_name, figure);
    end

    if (optional_crossings > 0) begin
      $display("stall: %0d of %0d optional crossings compared, %0d with lanes lost, %0d lost whole, %0d resyncs",
               optional_compared, optional_crossings, optional_with_missing, optional_skipped, resyncs);
      if (optional_with_missing == 0 && optional_skipped == 0) begin
        fail("no crossing of the stall lost a lane, so the rings never filled");
        return;
      end
    end
    $display("%0d crossings matched, %0d lost to resets, %0d readout cycles checked",
             matched_crossings, lost_crossings, readout_cycles);
    $display("BENCH PASS");
    $finish;
  endtask

  // Output monitor
  always @(posedge clk) begin
    logic [47:0] control;
    logic all_received;

    if (reset_acted && !failed) begin
      // Finish a case in full before the next one starts
      if (!rst_n && rst_was_high && case_index + 1 < case_list.size()
          && cycle >= case_first_cycle[case_index + 1]) begin
        if (open_crossing >= 0) begin
          control = control_of(open_crossing);
          if (received_count >= control[8:0])
            close_crossing(1'b1);
        end
        if (!failed && (open_crossing >= 0 || next_crossing < segment_limit))
          fail($sformatf("case %s: %0d crossings not received in full before case %s starts", case_list[case_index],
                         segment_limit - next_crossing + (open_crossing >= 0), case_list[case_index + 1]));
        case_index = case_index + 1;
        if (!failed)
          $display("%0.1f ns: case %s starts in cycle %0d", $realtime, case_list[case_index], cycle);
      end

      // Move to the next segment on reset
      if (!failed && !rst_n && rst_was_high) begin
        $display("%0.1f ns: reset in cycle %0d, %0d crossings of segment %0d not received",
                 $realtime, cycle, segment_limit - next_crossing, segment);
        if (open_crossing >= 0)
          close_crossing(1'b0);
        lost_crossings = lost_crossings + segment_limit - next_crossing;
        segment = segment + 1;
        next_crossing = segment_limit;
        segment_limit = segment_end(next_crossing);
      end

      // Check stub_data in reset and before the first lane word after it
      if ((!rst_n || !word_since_reset) && stub_data !== '0)
        fail($sformatf("stub_data %h in cycle %0d, during reset or before the first lane word", stub_data, cycle));
      if (!rst_n)
        word_since_reset = 1'b0;
      else if (lane_inner_valid != '0 || lane_outer_valid != '0)
        word_since_reset = 1'b1;

      // Take one word
      if (!failed && rst_n && stub_valid === 1'b1 && stub_ready) begin
        if (stub_data[47])
          take_header(stub_data);
        else
          take_stub(stub_data);
      end

      // End once every crossing is in
      if (!failed && cycle >= stim_count) begin
        all_received = next_crossing >= segment_limit;
        if (open_crossing >= 0) begin
          control = control_of(open_crossing);
          all_received = all_received && received_count >= control[8:0];
        end
        drain_cycles = all_received ? drain_cycles + 1 : 0;
        if (drain_cycles >= DRAIN_CYCLES)
          finish_run();
        else if (cycle >= stim_count + watchdog_cycles)
          fail($sformatf("watchdog at cycle %0d: %0d of %0d crossings received, next header expected %h",
                         cycle, next_crossing, crossing_count,
                         next_crossing < crossing_count ? expected[crossing_start[next_crossing] + 1] : 48'd0));
      end
    end
    rst_was_high = rst_n;
  end

endmodule
