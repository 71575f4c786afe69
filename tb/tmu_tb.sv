module tmu_tb;

  localparam int  WORDS         = 16384;
  localparam int  HANG_CYCLES   = 5000;
  localparam int  ERROR_LIMIT   = 10;
  localparam int  DRAIN_CYCLES  = 64;
  localparam int  WALK_CYCLES   = 64;
  localparam int  START_RESET   = 8;
  localparam int  CONFIG_CYCLES = 128;    // tag walk of a configuration
  localparam real RATE_LIMIT    = 3.99;   // the specification's hit throughput, samples per clock
  localparam int  LATENCY_LIMIT = 18;     // the specification's hit latency, cycles

  localparam logic [7:0] KIND_BEAT   = 8'h01;
  localparam logic [7:0] KIND_RESULT = 8'h02;
  localparam logic [7:0] KIND_RESET  = 8'h03;
  localparam logic [7:0] KIND_COUNT  = 8'h04;
  localparam logic [7:0] KIND_GAP    = 8'h05;
  localparam logic [7:0] KIND_WAIT   = 8'h06;
  localparam logic [7:0] KIND_WINDOW = 8'h07;
  localparam logic [7:0] KIND_PROBE  = 8'h08;
  localparam logic [7:0] KIND_HOLD   = 8'h09;
  localparam logic [7:0] KIND_SLOW   = 8'h0A;
  localparam logic [7:0] KIND_TIMED  = 8'h0B;
  localparam logic [7:0] KIND_READY  = 8'h0C;
  localparam logic [7:0] KIND_DEPTH  = 8'h0D;
  localparam logic [7:0] KIND_STRAY  = 8'h0E;
  localparam logic [7:0] KIND_END    = 8'hFF;

  // CLOCK
  real  period_ns = 0.9434;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT
  logic         rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [191:0] req_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [159:0] res_data;
  logic         l1_req_valid;
  logic         l1_req_ready;
  logic [63:0]  l1_req_data;
  logic         fill_valid;
  logic [5:0]   fill_id;
  logic [255:0] fill_data;
  logic [287:0] pt_in = '0;
  logic [287:0] pt_out;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  tmu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_data     (req_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .l1_req_valid (l1_req_valid),
    .l1_req_ready (l1_req_ready),
    .l1_req_data  (l1_req_data),
    .fill_valid   (fill_valid),
    .fill_id      (fill_id),
    .fill_data    (fill_data),
    .pt_in        (pt_in),
    .pt_out       (pt_out),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // L1 MODEL
  int unsigned l1_errors;
  int unsigned l1_requests;
  int unsigned l1_fills;
  int unsigned l1_stale_fills;
  int unsigned l1_stray_fills;
  int unsigned l1_stray_given;
  int unsigned l1_most_outstanding;

  logic [463:0] slot_base = '0;
  logic [31:0]  slot_log2w = {8{4'd3}};
  logic [31:0]  slot_log2h = {8{4'd3}};
  logic         hold_fills = 1'b0;
  int           hold_left = 0;
  logic         force_ready = 1'b0;
  int           ready_left = 0;
  logic         l1_reset = 1'b0;      // the L1 is reset with the TMU
  int unsigned  stray_asked = 0;
  logic [5:0]   stray_id = '0;
  logic [927:0] slow_first = '0;      // sixteen ranges of slow group addresses
  logic [255:0] slow_count = '0;
  logic [255:0] slow_latency = '0;
  int           slow_ranges = 0;

  tmu_tb_l1 l1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .l1_req_valid     (l1_req_valid),
    .l1_req_ready     (l1_req_ready),
    .l1_req_data      (l1_req_data),
    .slot_base        (slot_base),
    .slot_log2w       (slot_log2w),
    .slot_log2h       (slot_log2h),
    .hold_fills       (hold_fills),
    .force_ready      (force_ready),
    .l1_reset         (l1_reset),
    .stray_asked      (stray_asked),
    .stray_id         (stray_id),
    .slow_first       (slow_first),
    .slow_count       (slow_count),
    .slow_latency     (slow_latency),
    .fill_valid       (fill_valid),
    .fill_id          (fill_id),
    .fill_data        (fill_data),
    .errors           (l1_errors),
    .requests         (l1_requests),
    .fills            (l1_fills),
    .stale_fills      (l1_stale_fills),
    .stray_fills      (l1_stray_fills),
    .stray_given      (l1_stray_given),
    .most_outstanding (l1_most_outstanding)
  );

  // SETTINGS AND RANDOM STREAMS
  string       case_name = "";
  int          seed = 1;
  int          stall_percent = 0;
  longint      max_cycles = 400000;
  logic [63:0] drive_state = '0;
  logic [63:0] port_state = '0;

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function logic [63:0] drive_draw();
    drive_state = drive_state + 64'h9E3779B97F4A7C15;
    return mix64(drive_state);
  endfunction

  function logic [63:0] port_draw();
    port_state = port_state + 64'h9E3779B97F4A7C15;
    return mix64(port_state);
  endfunction

  function logic [191:0] drive_wide();
    return {drive_draw(), drive_draw(), drive_draw()};
  endfunction

  // SCOREBOARD STATE
  typedef struct {
    logic [159:0] expected;
    int           beat;
    int           word;
    bit           window;
    bit           isolated;
    longint       taken;
  } result_t;

  result_t     expected_queue[$];
  int unsigned group_requests [logic [57:0]];
  longint      cycle = 0;
  int unsigned errors = 0;
  int unsigned results_checked = 0;
  int unsigned resets = 0;
  int unsigned count_checks = 0;
  int          window_pending = 0;
  int          isolated_pending = 0;
  bit          window_open = 1'b0;
  bit          window_seen = 1'b0;
  longint      window_first = -1;
  longint      window_last = -1;
  longint      window_samples = 0;
  longint      latency_max = -1;
  bit          finished = 1'b0;
  logic [57:0] origin_address = '0;
  longint      origin_cycle = -1;
  longint      timed_offset [logic [57:0]];
  int          timed_word [logic [57:0]];
  int unsigned timed_checks = 0;
  logic [63:0] ids_outstanding = '0;
  int unsigned depth_peak = 0;
  int unsigned depth_checks = 0;

  task automatic report(input string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors + l1_errors >= ERROR_LIMIT)
      finish_run();
  endtask

  task automatic finish_run();
    real rate;
    if (finished)
      return;
    finished = 1'b1;
    $display("case %s seed %0d stall %0d: %0d beats, %0d results checked, %0d resets, %0d count checks, %0d timed requests, %0d depth checks",
             case_name, seed, stall_percent, beats_taken, results_checked, resets, count_checks, timed_checks,
             depth_checks);
    $display("L1: %0d requests, %0d fills, %0d stale fills, %0d stray fills, at most %0d outstanding",
             l1_requests, l1_fills, l1_stale_fills, l1_stray_fills, l1_most_outstanding);
    if (l1_stray_given != stray_asked) begin
      errors++;
      $display("BENCH FAIL the stray fill aimed at id %0d was never sent", stray_id);
    end
    if (window_seen) begin
      if (window_samples == 0) begin
        errors++;
        $display("BENCH FAIL the measuring window returned no samples");
      end else begin
        rate = real'(window_samples) / real'(window_last - window_first + 1);
        $display("FIGURE hit_samples_per_clock %0.4f", rate);
        if (rate < RATE_LIMIT) begin
          errors++;
          $display("BENCH FAIL %0d samples in %0d cycles of hits is below %0.2f per clock", window_samples,
                   window_last - window_first + 1, RATE_LIMIT);
        end
      end
    end
    if (latency_max >= 0) begin
      $display("FIGURE hit_latency_cycles %0d", latency_max);
      if (latency_max > LATENCY_LIMIT) begin
        errors++;
        $display("BENCH FAIL an isolated hit took %0d cycles, more than %0d", latency_max, LATENCY_LIMIT);
      end
    end
    if (errors + l1_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors + l1_errors);
    $finish;
  endtask

  function automatic string lanes_text(input logic [159:0] beat);
    string text;
    text = "";
    for (int lane = 3; lane >= 0; lane--)
      text = {text, $sformatf(" %h", beat[40 * lane +: 40])};
    return text;
  endfunction

  // CASE FILE
  logic [255:0] words [WORDS];
  int           word_count = 0;
  int           result_word [WORDS];

  function automatic bit is_configuration(input logic [191:0] beat);
    return beat[47:46] == 2'd2;
  endfunction

  // Returns 0 after reporting a file that cannot be run.
  function automatic bit load_case();
    string path;
    int    open_beat;
    for (int i = 0; i < WORDS; i++) begin
      words[i] = '0;
      result_word[i] = -1;
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("BENCH FAIL no +case given");
      return 1'b0;
    end
    path = {"tests/cases/", case_name, ".hex"};
    $readmemh(path, words);
    word_count = 0;
    while (word_count < WORDS && words[word_count][255:248] != KIND_END)
      word_count++;
    if (word_count == WORDS) begin
      $display("BENCH FAIL %s has no end word", path);
      return 1'b0;
    end

    // Result word of each beat
    open_beat = -1;
    for (int i = 0; i < word_count; i++) begin
      case (words[i][255:248])
        KIND_BEAT: begin
          if (!is_configuration(words[i][191:0])) begin
            if (open_beat >= 0) begin
              $display("BENCH FAIL %s: beat at word %0d has no result word", path, open_beat);
              return 1'b0;
            end
            open_beat = i;
          end
        end
        KIND_RESULT: begin
          if (open_beat < 0) begin
            $display("BENCH FAIL %s: result word %0d follows no beat", path, i);
            return 1'b0;
          end
          result_word[open_beat] = i;
          open_beat = -1;
        end
        KIND_RESET, KIND_COUNT, KIND_GAP, KIND_WAIT, KIND_WINDOW, KIND_PROBE, KIND_HOLD, KIND_SLOW, KIND_TIMED,
        KIND_READY, KIND_DEPTH, KIND_STRAY: ;
        default: begin
          $display("BENCH FAIL %s: word %0d has unknown kind %h", path, i, words[i][255:248]);
          return 1'b0;
        end
      endcase
    end
    if (open_beat >= 0) begin
      $display("BENCH FAIL %s: beat at word %0d has no result word", path, open_beat);
      return 1'b0;
    end
    $display("case %s: %0d words", path, word_count);
    return 1'b1;
  endfunction

  // DRIVER
  // Inputs of the TMU change only at the falling edge, and transfers are seen at the rising edge.
  typedef struct {
    logic [159:0] expected;
    int           word;
    bit           window;
    bit           isolated;
    bit           configuration;
  } offer_t;

  offer_t      offer;
  int unsigned beats_taken = 0;
  bit          no_gap_once = 1'b0;

  task automatic wait_results();
    while (expected_queue.size() != 0)
      @(negedge clk);
  endtask

  task automatic send_beat(input int index);
    logic [191:0] beat;
    bit           back_to_back;
    int unsigned  taken_before;

    beat = words[index][191:0];
    back_to_back = words[index][193];
    offer.word = index;
    offer.isolated = words[index][192];
    offer.configuration = is_configuration(beat);
    offer.expected = offer.configuration ? '0 : words[result_word[index]][159:0];
    if (offer.isolated)
      wait_results();

    // Valid gaps with random data
    if (!offer.isolated && !back_to_back && !window_open && !no_gap_once)
      while (int'(drive_draw() % 100) < stall_percent) begin
        req_valid = 1'b0;
        req_data = drive_wide();
        @(negedge clk);
      end
    no_gap_once = 1'b0;

    offer.window = window_open;
    taken_before = beats_taken;
    req_valid = 1'b1;
    req_data = beat;
    do
      @(negedge clk);
    while (beats_taken == taken_before);
    req_valid = 1'b0;
    req_data = drive_wide();
  endtask

  // rst_n changes between edges, since it is asynchronous at the port.
  task automatic apply_reset(input int cycles, input bit with_l1);
    rst_n = 1'b0;
    l1_reset = with_l1;
    req_valid = 1'b0;
    expected_queue.delete();
    group_requests.delete();
    timed_offset.delete();
    timed_word.delete();
    origin_cycle = -1;
    ids_outstanding = '0;
    depth_peak = 0;
    window_pending = 0;
    isolated_pending = 0;
    resets++;
    repeat (cycles)
      @(negedge clk);
    rst_n = 1'b1;
    l1_reset = 1'b0;
    no_gap_once = 1'b1;
  endtask

  // A range of count 0 clears them all.
  task automatic add_slow(input int index);
    if (words[index][223:208] == '0) begin
      slow_count = '0;
      slow_ranges = 0;
    end else if (slow_ranges == 16) begin
      report($sformatf("case word %0d: more than sixteen slow ranges", index));
    end else begin
      slow_first[58 * slow_ranges +: 58] = words[index][57:0];
      slow_latency[16 * slow_ranges +: 16] = words[index][207:192];
      slow_count[16 * slow_ranges +: 16] = words[index][223:208];
      slow_ranges++;
    end
  endtask

  // A probe check counts at once, so that it sees misses sent ahead of the head sample.
  task automatic check_count(input int index, input bit now);
    logic [57:0] address;
    int unsigned wanted;
    int unsigned seen;
    address = words[index][57:0];
    wanted = int'(words[index][207:192]);
    if (!now)
      wait_results();
    seen = group_requests.exists(address) ? group_requests[address] : 0;
    count_checks++;
    if (seen != wanted)
      report($sformatf("group 0x%h (case word %0d): %0d L1 requests since reset, expected %0d",
                       address, index, seen, wanted));
  endtask

  // An origin word names the group whose next L1 request starts the count, and each later timed word a
  // group whose next request must follow it by exactly aux[15:0] cycles.
  task automatic expect_timed(input int index);
    if (words[index][208]) begin
      origin_address = words[index][57:0];
      origin_cycle = -1;
      timed_offset.delete();
      timed_word.delete();
    end else begin
      timed_offset[words[index][57:0]] = longint'(words[index][207:192]);
      timed_word[words[index][57:0]] = index;
    end
  endtask

  // The peak restarts at each check, so every check judges its own stretch of the case.
  task automatic check_depth(input int index);
    int unsigned wanted;
    wanted = int'(words[index][207:192]);
    wait_results();
    depth_checks++;
    if (depth_peak < wanted)
      report($sformatf("case word %0d: at most %0d L1 requests outstanding at once, expected %0d", index, depth_peak,
                       wanted));
    depth_peak = $countones(ids_outstanding);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    drive_state = mix64(64'(seed) ^ 64'h6472_6976_6572_0000);
    port_state = mix64(64'(seed) ^ 64'h706F_7274_0000_0000);
    if (!load_case()) begin
      $finish;
      wait (1'b0);
    end

    repeat (START_RESET)
      @(negedge clk);
    rst_n = 1'b1;
    no_gap_once = 1'b1;

    for (int i = 0; i < word_count; i++) begin
      case (words[i][255:248])
        KIND_BEAT:   send_beat(i);
        KIND_RESET:  apply_reset(int'(words[i][207:192]), words[i][208]);
        KIND_COUNT:  check_count(i, 1'b0);
        KIND_PROBE:  check_count(i, 1'b1);
        KIND_HOLD:   hold_left = int'(words[i][207:192]);
        KIND_READY:  ready_left = int'(words[i][207:192]);
        KIND_TIMED:  expect_timed(i);
        KIND_SLOW:   add_slow(i);
        KIND_DEPTH:  check_depth(i);
        KIND_STRAY: begin
          stray_id = words[i][197:192];
          stray_asked++;
        end
        KIND_GAP:    repeat (int'(words[i][207:192])) @(negedge clk);
        KIND_WAIT:   wait_results();
        KIND_WINDOW: begin
          window_open = words[i][192];
          if (words[i][192])
            window_seen = 1'b1;
        end
        default: ;
      endcase
    end

    wait_results();
    repeat (DRAIN_CYCLES)
      @(negedge clk);
    finish_run();
  end

  // SHADER SIDE INPUTS
  always @(negedge clk) begin
    if (hold_left > 0)
      hold_left--;
    hold_fills = hold_left > 0;
    if (ready_left > 0)
      ready_left--;
    force_ready = ready_left > 0;
    pt_in = {32'(port_draw()), port_draw(), port_draw(), port_draw(), port_draw()};
    scan_in = 20'(port_draw());
    if (!rst_n)
      res_ready = 1'b0;
    else if (window_open || window_pending > 0 || isolated_pending > 0)
      res_ready = 1'b1;
    else
      res_ready = int'(port_draw() % 100) >= stall_percent;
  end

  // PORT CHECKS
  bit           walking = 1'b0;
  int           walk_edges = 0;
  bit           last_res_valid = 1'b0;
  bit           last_res_ready = 1'b0;
  logic [159:0] last_res_data = '0;
  bit           last_l1_valid = 1'b0;
  bit           last_l1_ready = 1'b0;
  logic [63:0]  last_l1_data = '0;
  bit           last_reset = 1'b1;
  logic [287:0] pt_one = '0;
  logic [287:0] pt_two = '0;
  int           pt_edges = 0;
  int           idle_edges = 0;
  longint       config_edge = -1000;

  always @(posedge clk) begin
    result_t head;
    bit      in_reset;
    bit      progress;

    cycle++;
    in_reset = !rst_n;
    progress = 1'b0;

    // Reset and tag walk
    // rst_n falls between edges, so this also checks that the outputs drop before the next edge. At the
    // start rst_n is low without a falling edge, and the outputs are judged only from the second edge.
    if (in_reset) begin
      walking = 1'b1;
      walk_edges = 0;
      config_edge = -1000;
      if (req_ready && cycle > 1)
        report("req_ready high during reset");
    end
    if (walking && cycle > 1) begin
      if (res_valid)
        report("res_valid high during reset or the tag walk");
      if (l1_req_valid)
        report("l1_req_valid high during reset or the tag walk");
    end
    if (!in_reset && walking) begin
      if (req_ready) begin
        if (walk_edges < WALK_CYCLES)
          report($sformatf("req_ready high %0d edges after reset release, before the tag walk can end",
                           walk_edges));
        $display("cycle %0d: req_ready high %0d edges after reset release, beat offered %0d", cycle, walk_edges,
                 req_valid);
        walking = 1'b0;
      end
      walk_edges++;
    end

    // Held while not taken
    if (!in_reset && !last_reset) begin
      if (last_res_valid && !last_res_ready && (!res_valid || res_data != last_res_data))
        report($sformatf("result beat changed before it was taken: %s ->%s (valid %0d)",
                         lanes_text(last_res_data), lanes_text(res_data), res_valid));
      if (last_l1_valid && !last_l1_ready && (!l1_req_valid || l1_req_data != last_l1_data))
        report($sformatf("L1 request changed before it was taken: %h -> %h (valid %0d)",
                         last_l1_data, l1_req_data, l1_req_valid));
    end
    last_res_valid = res_valid;
    last_res_ready = res_ready;
    last_res_data = res_data;
    last_l1_valid = l1_req_valid;
    last_l1_ready = l1_req_ready;
    last_l1_data = l1_req_data;
    last_reset = in_reset;

    // Pass-through, two edges behind
    if (pt_edges >= 2 && pt_out !== pt_two)
      report($sformatf("pt_out differs from pt_in of two cycles earlier: got %h expected %h", pt_out, pt_two));
    pt_two = pt_one;
    pt_one = pt_in;
    if (pt_edges < 2)
      pt_edges++;

    // One more beat may follow a configuration beat at the next edge, and then none until it has taken effect
    if (!in_reset && req_ready && cycle >= config_edge + 2 && cycle <= config_edge + 1 + CONFIG_CYCLES)
      report($sformatf("req_ready high %0d edges after a configuration beat was taken", cycle - config_edge));

    // L1 requests per group
    if (l1_req_valid && l1_req_ready && !in_reset) begin
      if (group_requests.exists(l1_req_data[57:0]))
        group_requests[l1_req_data[57:0]]++;
      else
        group_requests[l1_req_data[57:0]] = 1;
      if (timed_offset.exists(l1_req_data[57:0])) begin
        timed_checks++;
        if (origin_cycle < 0)
          report($sformatf("group 0x%h (case word %0d): L1 request before the origin group 0x%h",
                           l1_req_data[57:0], timed_word[l1_req_data[57:0]], origin_address));
        else if (cycle - origin_cycle != timed_offset[l1_req_data[57:0]])
          report($sformatf("group 0x%h (case word %0d): L1 request %0d cycles after the origin, expected %0d",
                           l1_req_data[57:0], timed_word[l1_req_data[57:0]], cycle - origin_cycle,
                           timed_offset[l1_req_data[57:0]]));
        timed_offset.delete(l1_req_data[57:0]);
        timed_word.delete(l1_req_data[57:0]);
      end else if (origin_cycle < 0 && timed_offset.size() > 0 && l1_req_data[57:0] == origin_address) begin
        origin_cycle = cycle;
      end
    end

    // Requests outstanding at the L1
    // A fill only ends a request whose id is outstanding, so dropped fills leave the count alone.
    if (!in_reset) begin
      if (fill_valid)
        ids_outstanding[fill_id] = 1'b0;
      if (l1_req_valid && l1_req_ready)
        ids_outstanding[l1_req_data[63:58]] = 1'b1;
      if ($countones(ids_outstanding) > depth_peak)
        depth_peak = $countones(ids_outstanding);
    end

    // Timed requests that did not come
    if (origin_cycle >= 0) begin
      logic [57:0] late [$];
      late.delete();
      foreach (timed_offset[address])
        if (cycle > origin_cycle + timed_offset[address])
          late.push_back(address);
      foreach (late[k]) begin
        timed_checks++;
        report($sformatf("group 0x%h (case word %0d): no L1 request %0d cycles after the origin", late[k],
                         timed_word[late[k]], timed_offset[late[k]]));
        timed_offset.delete(late[k]);
        timed_word.delete(late[k]);
      end
    end

    // Beats taken
    if (in_reset) begin
      slot_base = '0;
      slot_log2w = {8{4'd3}};
      slot_log2h = {8{4'd3}};
    end
    if (req_valid && req_ready && !in_reset) begin
      beats_taken++;
      if (offer.configuration) begin
        config_edge = cycle;
        slot_base[58 * req_data[38:36] +: 58] = {req_data[69:48], req_data[35:0]};
        slot_log2w[4 * req_data[38:36] +: 4] = req_data[73:70];
        slot_log2h[4 * req_data[38:36] +: 4] = req_data[77:74];
      end
      if (!offer.configuration) begin
        expected_queue.push_back('{expected: offer.expected, beat: beats_taken, word: offer.word,
                                   window: offer.window, isolated: offer.isolated, taken: cycle});
        if (offer.window)
          window_pending++;
        if (offer.isolated)
          isolated_pending++;
      end
    end

    // Results in order
    if (res_valid && res_ready && !in_reset) begin
      progress = 1'b1;
      if (expected_queue.size() == 0) begin
        report($sformatf("result beat with no request outstanding:%s", lanes_text(res_data)));
      end else begin
        head = expected_queue.pop_front();
        results_checked++;
        if (res_data !== head.expected) begin
          report($sformatf("result beat %0d (case word %0d): expected%s got%s", head.beat, head.word,
                           lanes_text(head.expected), lanes_text(res_data)));
          for (int lane = 0; lane < 4; lane++)
            if (res_data[40 * lane +: 40] !== head.expected[40 * lane +: 40])
              $display("  lane %0d: expected present %0d tag %0d argb %h, got present %0d tag %0d argb %h", lane,
                       head.expected[40 * lane + 39], head.expected[40 * lane + 32 +: 7],
                       head.expected[40 * lane +: 32], res_data[40 * lane + 39], res_data[40 * lane + 32 +: 7],
                       res_data[40 * lane +: 32]);
        end
        if (head.window) begin
          window_pending--;
          if (window_first < 0)
            window_first = cycle;
          window_last = cycle;
          for (int lane = 0; lane < 4; lane++)
            window_samples += res_data[40 * lane + 39];
        end
        if (head.isolated) begin
          isolated_pending--;
          if (cycle - head.taken > latency_max)
            latency_max = cycle - head.taken;
        end
      end
    end

    // Watchdogs
    if (req_valid && req_ready)
      progress = 1'b1;
    if (progress || in_reset || (!req_valid && expected_queue.size() == 0))
      idle_edges = 0;
    else
      idle_edges++;
    if (idle_edges > HANG_CYCLES) begin
      report($sformatf("no beat taken or returned for %0d cycles (%0d results outstanding, req_valid %0d)",
                       HANG_CYCLES, expected_queue.size(), req_valid));
      finish_run();
    end
    if (cycle > max_cycles) begin
      report($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      finish_run();
    end
    if (l1_errors + errors >= ERROR_LIMIT)
      finish_run();
  end

endmodule
