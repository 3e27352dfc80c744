module iso_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // SCHEDULE
  localparam int WINDOW_DEPTH = 12;
  localparam int LATENCY = 60 + 4 * WINDOW_DEPTH;
  localparam int FRAME_WORDS = 65;
  localparam int RESULTS_PER_TILE = 4;
  localparam int RESET_HOLD = 18;
  localparam int REPLY_WAIT = 200;

  // BENCH LIMITS
  localparam int MAX_CYCLES = 65536;
  localparam int MAX_ENTRIES = 32768;
  localparam int DRAIN_CYCLES = 2 * REPLY_WAIT;
  localparam int QUIET_CYCLES = 64;
  localparam int ERROR_LIMIT = 10;
  localparam int ERROR_TAIL = 300;               // cycles run on after the first error

  // SCAN ENABLE RULE
  // Synthesis and layout time every path from scan_en over ten 1.0 ns cycles,
  // launched with up to 400 ps of input delay. A change of scan_en therefore
  // needs 9.6 ns before the next rising edge of clk.
  localparam realtime SCAN_EN_SETUP_NS = 9.6;

  // OUTPUT WORD KINDS
  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_RESULT = 2'd1;
  localparam logic [1:0] KIND_REPLY = 2'd2;

  // EXPECTED ENTRY CLASSES
  localparam logic [3:0] CLASS_FRAME = 4'd0;
  localparam logic [3:0] CLASS_REPLY = 4'd1;
  localparam logic [3:0] CLASS_MARKER = 4'd4;

  // PORTS
  logic clk;
  logic rst_n;
  logic [63:0] link0_data;
  logic link0_valid;
  logic link0_soe;
  logic [63:0] link1_data;
  logic link1_valid;
  logic link1_soe;
  logic [63:0] out_data;
  logic out_valid;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  iso_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .link0_data(link0_data),
    .link0_valid(link0_valid),
    .link0_soe(link0_soe),
    .link1_data(link1_data),
    .link1_valid(link1_valid),
    .link1_soe(link1_soe),
    .out_data(out_data),
    .out_valid(out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CASE FILES
  logic [135:0] stimulus [0:MAX_CYCLES];         // entry 0 holds the cycle count
  logic [67:0] expected [0:MAX_ENTRIES];         // entry 0 holds the entry count
  string test_name;
  real period_ns;
  int cycles;
  int entries;

  // EXPECTED OUTPUT
  int marker [$];                                // last input word of each frame's event
  logic [63:0] frame_word [$];
  logic [63:0] reply_word [$];
  bit reply_seen [$];
  int replies_left;

  // RESETS IN THE STIMULUS
  int reset_first [$];                           // first cycle of each run of rst_n low
  int reset_last [$];
  int judge_from;

  // CHECKER STATE
  int cycle;
  bit judging;
  int next_frame;
  int active_frame;
  int frame_position;                            // 0 outside a frame, else the next word's index
  bit header_missed [$];
  int header_cycle [$];
  int frames_done;
  int cut_until;
  int shape_position;
  logic tile_dropped;                            // drop flag of the tile's first word in the frame

  // RESULTS
  int error_count;
  int first_error_cycle;
  string first_error;
  int done_cycle;
  bit finished;

  // ERRORS
  function automatic string show(input logic valid, input logic [63:0] word);
    if (valid !== 1'b1)
      return "no word";
    return $sformatf("%016h", word);
  endfunction

  task automatic fail(input string message);
    if (error_count == 0) begin
      first_error_cycle = cycle;
      first_error = message;
    end
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("MISMATCH cycle %0d: %s", cycle, message);
  endtask

  task automatic fail_word(input string what, input logic [63:0] want, input logic valid, input logic [63:0] word);
    fail($sformatf("%s: expected %016h, got %s", what, want, show(valid, word)));
  endtask

  function automatic int header_due(input int frame);
    return marker[frame] + LATENCY;
  endfunction

  // RESET WINDOWS
  // A reply may still leave at the edge that first samples rst_n low, and
  // out_valid must be low from the next edge until the first word after the
  // reset could have come through the block.
  function automatic bit reset_edge(input int at);
    foreach (reset_first[i])
      if (at == reset_first[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int reset_quiet(input int at);
    foreach (reset_first[i])
      if (at >= reset_first[i] + 1 && at <= reset_last[i] + RESET_HOLD + 1)
        return i;
    return -1;
  endfunction

  function automatic int reset_cutting(input int span_first, input int span_last);
    foreach (reset_first[i])
      if (span_first <= reset_last[i] + RESET_HOLD + 1 && span_last >= reset_first[i])
        return i;
    return -1;
  endfunction

  // CASE LOADING
  // A run names one case or several, separated by commas. They follow one
  // another in one run, each from its own reset, and each starts once the
  // one before it has had the drain time after its stimulus and last frame.
  localparam string CASE_FOLDER = "tests/cases/";
  localparam logic [135:0] IDLE_LINE = {3'b000, 1'b1, 132'd0};

  logic [135:0] case_stimulus [0:MAX_CYCLES];
  string case_names [$];

  task automatic split_names();
    int first;
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        if (i == first) begin
          fail($sformatf("+test=%s names an empty case", test_name));
          return;
        end
        case_names.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end
  endtask

  // One case placed from cycle base on, with its markers moved by base.
  task automatic load_case(input string name, input int base, output int next_base);
    string stimulus_path;
    string expected_path;
    int handle;
    int case_cycles;
    int case_entries;
    int case_markers;
    int frame_words;

    next_base = base;
    if (base >= MAX_CYCLES) begin
      fail($sformatf("case %s would start at cycle %0d, beyond the %0d cycles of a run", name, base, MAX_CYCLES));
      return;
    end
    stimulus_path = {CASE_FOLDER, name, ".stim"};
    expected_path = {CASE_FOLDER, name, ".expect"};

    handle = $fopen(stimulus_path, "r");
    if (handle == 0) begin
      fail({"cannot open ", stimulus_path});
      return;
    end
    $fclose(handle);
    handle = $fopen(expected_path, "r");
    if (handle == 0) begin
      fail({"cannot open ", expected_path});
      return;
    end
    $fclose(handle);

    case_stimulus[0] = '0;
    expected[0] = '0;
    $readmemh(stimulus_path, case_stimulus);
    $readmemh(expected_path, expected);
    if (case_stimulus[0] < 136'd1 || case_stimulus[0] > 136'(MAX_CYCLES - base)) begin
      fail($sformatf("%s gives %0d cycles, outside 1 to %0d", stimulus_path, case_stimulus[0], MAX_CYCLES - base));
      return;
    end
    if (expected[0] > 68'(MAX_ENTRIES - entries)) begin
      fail($sformatf("%s gives %0d entries, more than %0d", expected_path, expected[0], MAX_ENTRIES - entries));
      return;
    end
    case_cycles = int'(case_stimulus[0]);
    case_entries = int'(expected[0]);

    // Stimulus
    for (int i = 0; i < case_cycles; i++) begin
      if (case_stimulus[i + 1][135:133] != 3'b000 || $isunknown(case_stimulus[i + 1])) begin
        fail($sformatf("%s line for cycle %0d is malformed", stimulus_path, i));
        return;
      end
      stimulus[base + i + 1] = case_stimulus[i + 1];
    end
    if (case_stimulus[1][132]) begin
      fail($sformatf("%s does not start in reset", stimulus_path));
      return;
    end
    cycles = base + case_cycles;

    // Expected words
    frame_words = 0;
    case_markers = 0;
    for (int i = 1; i <= case_entries; i++) begin
      logic [3:0] entry_class;
      logic [63:0] word;
      entry_class = expected[i][67:64];
      word = expected[i][63:0];
      if ($isunknown(expected[i])) begin
        fail($sformatf("%s entry %0d is malformed", expected_path, i - 1));
        return;
      end
      case (entry_class)
        CLASS_FRAME: begin
          if (frame_words >= FRAME_WORDS * case_markers) begin
            fail($sformatf("%s entry %0d is a frame word without a marker", expected_path, i - 1));
            return;
          end
          frame_word.push_back(word);
          frame_words++;
        end
        CLASS_REPLY: begin
          reply_word.push_back(word);
          reply_seen.push_back(1'b0);
        end
        CLASS_MARKER: begin
          if (frame_words != FRAME_WORDS * case_markers) begin
            fail($sformatf("%s entry %0d: marker after a frame of %0d words", expected_path, i - 1,
                           frame_words - FRAME_WORDS * (case_markers - 1)));
            return;
          end
          if (word >= 64'(case_cycles)) begin
            fail($sformatf("%s entry %0d: marker %0d beyond the stimulus", expected_path, i - 1, word));
            return;
          end
          if (marker.size() > 0 && base + int'(word) < marker[marker.size() - 1] + FRAME_WORDS) begin
            fail($sformatf("%s entry %0d: marker %0d overlaps the previous frame", expected_path, i - 1, word));
            return;
          end
          marker.push_back(base + int'(word));
          header_missed.push_back(1'b0);
          header_cycle.push_back(-1);
          case_markers++;
        end
        default: begin
          fail($sformatf("%s entry %0d has class %0d", expected_path, i - 1, entry_class));
          return;
        end
      endcase
    end
    if (frame_words != FRAME_WORDS * case_markers) begin
      fail($sformatf("%s ends inside a frame", expected_path));
      return;
    end
    entries += case_entries;
    next_base = cycles > last_frame_end() ? cycles : last_frame_end();
    next_base += DRAIN_CYCLES;
  endtask

  task automatic load_cases();
    int base;
    bit low;
    bit was_low;

    split_names();
    base = 0;
    foreach (case_names[n]) begin
      int next_base;
      if (error_count != 0)
        return;
      for (int i = cycles; i < base; i++)
        stimulus[i + 1] = IDLE_LINE;
      load_case(case_names[n], base, next_base);
      base = next_base;
    end
    if (error_count != 0)
      return;
    replies_left = reply_word.size();

    // Resets of the whole run
    was_low = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      low = !stimulus[i + 1][132];
      if (low && !was_low) begin
        reset_first.push_back(i);
        reset_last.push_back(i);
      end else if (low) begin
        reset_last[reset_last.size() - 1] = i;
      end
      was_low = low;
    end
    judge_from = reset_first[0] + 1;

    // Whether a frame still leaves whole at a reset is not specified, so one
    // expected there is a fault of the case.
    foreach (marker[i]) begin
      int cut;
      cut = reset_cutting(header_due(i), header_due(i) + FRAME_WORDS - 1);
      if (cut >= 0) begin
        fail($sformatf("%s: frame %0d at cycles %0d to %0d overlaps the reset at cycles %0d to %0d", test_name, i,
                       header_due(i), header_due(i) + FRAME_WORDS - 1, reset_first[cut], reset_last[cut]));
        return;
      end
    end
  endtask

  // STIMULUS
  task automatic apply(input int index);
    logic [132:0] word;
    if (index < cycles)
      word = stimulus[index + 1][132:0];
    else
      word = {1'b1, 2'b00, 64'd0, 2'b00, 64'd0};
    rst_n = word[132];
    link0_valid = word[131];
    link0_soe = word[130];
    link0_data = word[129:66];
    link1_valid = word[65];
    link1_soe = word[64];
    link1_data = word[63:0];
  endtask

  // WORD FORMATS
  // Rules of the output format that hold whatever the vectors say.
  task automatic check_shape(input logic valid, input logic [63:0] word);
    if (reset_quiet(cycle) >= 0) begin
      shape_position = 0;
      return;
    end

    if (shape_position > 0) begin
      assert (valid == 1'b1 && word[63:62] == KIND_RESULT)
      else fail($sformatf("frame result %0d of 64 is not a result: %s", shape_position, show(valid, word)));
      if (valid && word[63:62] == KIND_RESULT) begin
        assert (word[61:58] == 4'((shape_position - 1) / RESULTS_PER_TILE) && word[57:56] == 2'((shape_position - 1) % RESULTS_PER_TILE))
        else fail($sformatf("frame result %0d carries tile %0d slot %0d: %016h", shape_position, word[61:58], word[57:56], word));
        if ((shape_position - 1) % RESULTS_PER_TILE == 0)
          tile_dropped = word[16];
        assert (word[16] == tile_dropped)
        else fail($sformatf("frame result %0d has drop flag %b, and slot 0 of its tile %b: %016h", shape_position,
                            word[16], tile_dropped, word));
      end
      shape_position = (shape_position == FRAME_WORDS - 1) ? 0 : shape_position + 1;
    end else if (valid) begin
      case (word[63:62])
        KIND_HEADER: shape_position = 1;
        KIND_RESULT: fail($sformatf("result outside a frame: %016h", word));
        KIND_REPLY: begin
          assert (word[56:48] == '0 && word[39:32] == '0 && !(word[57] && word[61:58] != '0))
          else fail($sformatf("reply with bits outside its fields: %016h", word));
        end
        default: fail($sformatf("word of kind 3: %016h", word));
      endcase
    end

    if (valid && word[63:62] == KIND_HEADER) begin
      assert (word[61:24] == '0)
      else fail($sformatf("header with bits outside its fields: %016h", word));
    end
    if (valid && word[63:62] == KIND_RESULT) begin
      assert (word[55] || {word[55:17], word[15:0]} == '0)
      else fail($sformatf("empty slot with fields set: %016h", word));
      assert (!word[54] || 32'(word[15:0]) * 256 <= 32'(word[50:37]) * 255)
      else fail($sformatf("isolated with a sum that no ratio allows: %016h", word));
    end
  endtask

  // REPLIES
  task automatic take_reply(input logic [63:0] word);
    for (int i = 0; i < reply_word.size(); i++) begin
      if (!reply_seen[i] && reply_word[i] == word) begin
        reply_seen[i] = 1'b1;
        replies_left--;
        return;
      end
    end
    if (reset_edge(cycle))
      $display("cycle %0d: word %016h in flight at a reset, ignored", cycle, word);
    else
      fail($sformatf("unexpected word %016h outside a frame", word));
  endtask

  // VECTORS
  task automatic check_vectors(input logic valid, input logic [63:0] word);
    logic [63:0] want;
    int cut;

    if (frame_position > 0) begin
      want = frame_word[FRAME_WORDS * active_frame + frame_position];
      if (valid !== 1'b1 || word !== want)
        fail_word($sformatf("frame %0d word %0d", active_frame, frame_position), want, valid, word);
      if (frame_position == FRAME_WORDS - 1) begin
        frame_position = 0;
        frames_done++;
      end else begin
        frame_position++;
      end
      return;
    end

    // A frame whose successor is due is given up.
    while (next_frame + 1 < marker.size() && cycle >= header_due(next_frame + 1)) begin
      if (!header_missed[next_frame])
        fail($sformatf("frame %0d never started", next_frame));
      next_frame++;
    end

    // Results of a frame that a reset cuts short are expected nowhere.
    if (cut_until >= cycle && valid === 1'b1 && word[63:62] == KIND_RESULT)
      return;

    if (valid === 1'b1 && word[63:62] == KIND_HEADER) begin
      cut = reset_cutting(cycle, cycle + FRAME_WORDS - 1);
      if ((next_frame >= marker.size() || cycle != header_due(next_frame)) && cut >= 0) begin
        $display("cycle %0d: header %016h of a frame cut by the reset at cycle %0d, ignored", cycle, word, reset_first[cut]);
        cut_until = reset_first[cut];
        return;
      end
      if (next_frame < marker.size()) begin
        want = frame_word[FRAME_WORDS * next_frame];
        header_cycle[next_frame] = cycle;
        if (cycle != header_due(next_frame))
          fail($sformatf("frame %0d header at latency %0d, expected %0d (due at cycle %0d)", next_frame,
                         cycle - marker[next_frame], LATENCY, header_due(next_frame)));
        if (word !== want)
          fail_word($sformatf("frame %0d header", next_frame), want, valid, word);
        active_frame = next_frame;
        next_frame++;
        frame_position = 1;
        return;
      end
    end

    if (next_frame < marker.size() && cycle == header_due(next_frame)) begin
      header_missed[next_frame] = 1'b1;
      fail_word($sformatf("frame %0d header due", next_frame), frame_word[FRAME_WORDS * next_frame], valid, word);
    end

    if (valid === 1'b1)
      take_reply(word);
  endtask

  // CYCLE CHECK
  task automatic check_cycle();
    logic valid;
    logic [63:0] word;
    int quiet;
    valid = out_valid;
    word = out_data;

    if (cycle < judge_from)
      return;
    judging = 1'b1;

    assert (!$isunknown(valid) && !$isunknown(word))
    else fail($sformatf("unknown output: out_valid %b out_data %h", valid, word));
    if ($isunknown(valid))
      return;

    quiet = reset_quiet(cycle);
    if (quiet >= 0) begin
      assert (valid == 1'b0)
      else fail($sformatf("out_valid high in reset (rst_n low in cycles %0d to %0d): %016h", reset_first[quiet],
                          reset_last[quiet], word));
    end

    check_shape(valid, word);
    check_vectors(valid, word);
  endtask

  function automatic bit all_out();
    return next_frame >= marker.size() && frame_position == 0 && replies_left == 0;
  endfunction

  function automatic int last_frame_end();
    if (marker.size() == 0)
      return 0;
    return header_due(marker.size() - 1) + FRAME_WORDS;
  endfunction

  // FIGURES
  task automatic report_figures();
    int first;
    int last;
    int count;
    int worst;
    int best;
    first = -1;
    last = -1;
    count = 0;
    worst = 0;
    best = 0;
    foreach (marker[i]) begin
      if (header_cycle[i] >= 0) begin
        int latency;
        latency = header_cycle[i] - marker[i];
        if (count == 0 || latency > worst)
          worst = latency;
        if (count == 0 || latency < best)
          best = latency;
        if (first < 0)
          first = header_cycle[i];
        last = header_cycle[i];
        count++;
      end
    end
    if (count < 2) begin
      fail($sformatf("workload gave %0d frames, two are needed for the event interval", count));
      return;
    end
    $display("FIGURE event_interval_cycles %0d", (2 * (last - first) + (count - 1)) / (2 * (count - 1)));
    $display("FIGURE latency_cycles %0d", worst);
    $display("FIGURE latency_spread_cycles %0d", worst - best);
  endtask

  // VERDICT
  task automatic finish_run(input bit complete);
    if (finished)
      return;
    finished = 1'b1;
    if (complete) begin
      foreach (reply_word[i]) begin
        if (!reply_seen[i]) begin
          fail($sformatf("reply %016h never came out", reply_word[i]));
          break;
        end
      end
      if (frames_done != marker.size())
        fail($sformatf("%0d of %0d frames came out whole", frames_done, marker.size()));
    end else begin
      $display("run stopped at cycle %0d", cycle);
    end
    if (test_name == "workload")
      report_figures();
    $display("FIGURE cycles %0d", cycle + 1);
    if (error_count == 0) begin
      $display("%s: %0d frames and %0d replies checked in %0d cycles", test_name, marker.size(), reply_word.size(), cycle + 1);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s, %0d errors, first at cycle %0d: %s", test_name, error_count, first_error_cycle, first_error);
      $error("%s failed at cycle %0d: %s", test_name, first_error_cycle, first_error);
    end
    $finish;
  endtask

  // SCAN ENABLE CHANGES
  // A change in the time step of a rising edge counts as launched by that
  // edge, whichever process runs first. The block waits on edges of
  // scan_en, because Verilator took a plain @(scan_en) block for
  // combinational logic and never ran it at a change.
  realtime scan_en_changed_at;
  bit scan_en_pending;
  int scan_en_change_cycle;

  always @(posedge scan_en or negedge scan_en) begin
    if ($realtime > 0.0) begin
      scan_en_changed_at = $realtime;
      scan_en_pending = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (scan_en_pending && scan_en_changed_at < $realtime) begin
      scan_enable_rule: assert ($realtime - scan_en_changed_at >= SCAN_EN_SETUP_NS)
      else fail($sformatf("scan_en changed at %0.3f ns, %0.3f ns before the rising edge at %0.3f ns (%0.1f ns needed)",
                          scan_en_changed_at, $realtime - scan_en_changed_at, $realtime, SCAN_EN_SETUP_NS));
      scan_en_pending = 1'b0;
    end
  end

  // RESET RESPONSE
  // Sampled at the rising edge, so the check falls on the second edge after
  // the first low sample and sees the output of the first.
  reset_quiet_output: assert property (@(posedge clk) disable iff (!judging) ($past(rst_n, 3) && !$past(rst_n, 2)) |-> !out_valid)
  else fail($sformatf("out_valid high in cycle %0d, one cycle after rst_n was sampled low in cycle %0d", cycle - 1, cycle - 2));

  // RUN
  initial begin
    int bound;

    clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    link0_valid = 1'b0;
    link0_soe = 1'b0;
    link0_data = '0;
    link1_valid = 1'b0;
    link1_soe = 1'b0;
    link1_data = '0;
    cycles = 0;
    entries = 0;
    replies_left = 0;
    judge_from = 0;
    cycle = 0;
    judging = 1'b0;
    next_frame = 0;
    active_frame = 0;
    frame_position = 0;
    frames_done = 0;
    cut_until = -1;
    shape_position = 0;
    tile_dropped = 1'b0;
    error_count = 0;
    first_error_cycle = -1;
    first_error = "";
    done_cycle = -1;
    finished = 1'b0;

    period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0)
      period_ns = 1.0;
    scan_en_pending = 1'b0;
    if (!$value$plusargs("scan_en_change=%d", scan_en_change_cycle))
      scan_en_change_cycle = -1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
      finish_run(1'b0);
    end
    load_cases();
    if (error_count != 0)
      finish_run(1'b0);
    $display("%s: %0d cycles, %0d frames, %0d replies, %0d resets, period %0.3f ns", test_name, cycles, marker.size(),
             reply_word.size(), reset_first.size(), period_ns);

    apply(0);
    bound = (cycles > last_frame_end() ? cycles : last_frame_end()) + DRAIN_CYCLES;

    // Clock and watchdog
    // verilator lint_off ZERODLY
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(period_ns * real'(bound + QUIET_CYCLES + 100));
        fail($sformatf("watchdog: run exceeded %0d cycles", bound + QUIET_CYCLES + 100));
        finish_run(1'b0);
      end
    join_none
    // verilator lint_on ZERODLY

    // Outputs are sampled and inputs changed on the falling edge.
    forever begin
      @(negedge clk);
      check_cycle();
      apply(cycle + 1);

      // A bad input for the scan enable rule, which the flow never sees at 1 GHz
      if (cycle == scan_en_change_cycle)
        scan_en = 1'b1;

      if (done_cycle < 0 && cycle >= cycles - 1 && all_out())
        done_cycle = cycle;
      if (done_cycle >= 0 && cycle >= done_cycle + QUIET_CYCLES)
        finish_run(1'b1);
      if (cycle >= bound) begin
        fail($sformatf("outputs still missing %0d cycles after the stimulus and the last frame", DRAIN_CYCLES));
        finish_run(1'b1);
      end
      if (error_count >= ERROR_LIMIT || (error_count > 0 && cycle >= first_error_cycle + ERROR_TAIL))
        finish_run(1'b0);
      cycle++;
    end
  end

endmodule
