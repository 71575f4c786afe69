module tmu_tb_l1 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         l1_req_valid,
  output logic         l1_req_ready,
  input  logic [63:0]  l1_req_data,
  input  logic [463:0] slot_base,
  input  logic [31:0]  slot_log2w,
  input  logic [31:0]  slot_log2h,
  input  logic         hold_fills,
  input  logic         force_ready,      // l1_req_ready high, and no stray fill unless aimed
  input  logic         l1_reset,         // reset with the TMU: answers still owed are dropped
  input  int unsigned  stray_asked,      // aimed stray fills asked for so far
  input  logic [5:0]   stray_id,
  input  logic [927:0] slow_first,
  input  logic [255:0] slow_count,
  input  logic [255:0] slow_latency,
  output logic         fill_valid,
  output logic [5:0]   fill_id,
  output logic [255:0] fill_data,
  output int unsigned  errors,
  output int unsigned  requests,
  output int unsigned  fills,
  output int unsigned  stale_fills,
  output int unsigned  stray_fills,
  output int unsigned  stray_given,      // aimed stray fills sent so far
  output int unsigned  most_outstanding
);

  // After a fill for an id that is not issued, l1_req_ready is held low for this many cycles, so the TMU
  // cannot issue that id again before the fill has been dropped.
  localparam int GUARD_CYCLES = 4;

  // Fills for random ids are sent at these edges after each release of rst_n, around the first edge
  // at which the fill port takes a fill again (the third).
  localparam int EDGE_FIRST = 2;
  localparam int EDGE_LAST  = 4;

  typedef struct {
    int unsigned serial;
    logic [5:0]  id;
    logic [57:0] address;
    longint      due;
    bit          stale;
  } request_t;

  request_t    pending[$];
  logic [63:0] outstanding = '0;     // by id, since the last reset
  logic [63:0] issued = '0;          // by id, since the last reset
  logic [63:0] random_state = '0;
  int          stall_percent = 0;
  bit          trace = 1'b0;
  int          latency_min = 0;
  int          latency_max = 63;
  int          stray_after = 1;
  bit          unused_id_sent = 1'b0;
  bit          repeat_sent = 1'b0;
  bit          repeat_due = 1'b0;
  bit          waiting_sent = 1'b0;
  logic [5:0]  repeat_id = '0;
  int          guard = 0;
  longint      cycle = 0;
  int unsigned next_serial = 0;
  bit          showing = 1'b0;
  int unsigned showing_serial = 0;
  int          released_edges = 0;

  initial begin
    errors = 0;
    requests = 0;
    fills = 0;
    stale_fills = 0;
    stray_fills = 0;
    stray_given = 0;
    most_outstanding = 0;
    l1_req_ready = 1'b0;
    fill_valid = 1'b0;
    fill_id = '0;
    fill_data = '0;
  end

  // SETTINGS
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("fill_latency=%d", latency_max));
    void'($value$plusargs("fill_min=%d", latency_min));
    trace = $test$plusargs("trace");
    if (latency_min < 0)
      latency_min = 0;
    if (latency_max < latency_min)
      latency_max = latency_min;
    random_state = mix64(64'(seed) ^ 64'h4C31_4C31_4C31_4C31);
    stray_after = 1 + int'(draw() % 6);
  end

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function logic [63:0] draw();
    random_state = random_state + 64'h9E3779B97F4A7C15;
    return mix64(random_state);
  endfunction

  function logic [255:0] draw_wide();
    return {draw(), draw(), draw(), draw()};
  endfunction

  // Block k of group a is splitmix64 of a * 4 + k.
  function automatic logic [255:0] group_content(input logic [57:0] address);
    logic [63:0] first;
    first = {4'b0, address, 2'b00};
    return {mix64(first + 3), mix64(first + 2), mix64(first + 1), mix64(first)};
  endfunction

  function automatic bit address_outstanding(input logic [57:0] address);
    foreach (pending[i])
      if (!pending[i].stale && pending[i].address == address)
        return 1'b1;
    return 1'b0;
  endfunction

  // Slots with the same texture, as after reset, are different groups to the TMU.
  function automatic int slots_covering(input logic [57:0] address);
    int          count;
    int          log2_groups;
    logic [57:0] offset;
    count = 0;
    for (int slot = 0; slot < 8; slot++) begin
      log2_groups = int'(slot_log2w[4 * slot +: 4]) + int'(slot_log2h[4 * slot +: 4]) - 6;
      offset = address - slot_base[58 * slot +: 58];
      if (slot_log2w[4 * slot +: 4] < 3 || slot_log2w[4 * slot +: 4] > 11 || slot_log2h[4 * slot +: 4] < 3
          || slot_log2h[4 * slot +: 4] > 11 || (offset >> log2_groups) == 0)
        count++;
    end
    return count;
  endfunction

  task automatic report(input string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endtask

  // An id that has not been issued since reset and is not on the request port.
  function automatic int unused_id();
    int start;
    int id;
    start = int'(draw() % 64);
    for (int k = 0; k < 64; k++) begin
      id = (start + k) % 64;
      if (!issued[id] && !(l1_req_valid && int'(l1_req_data[63:58]) == id))
        return id;
    end
    return -1;
  endfunction

  // TRANSFERS AT THE RISING EDGE
  // Inputs of the TMU change only at the falling edge, so both sides are stable here.
  always @(posedge clk) begin
    logic [5:0]  id;
    logic [57:0] address;
    logic [57:0] offset;
    int          latency;

    cycle++;

    if (l1_req_valid && l1_req_ready) begin
      id = l1_req_data[63:58];
      address = l1_req_data[57:0];
      if (outstanding[id])
        report($sformatf("L1 request id %0d reused while outstanding (group 0x%h)", id, address));
      if (address_outstanding(address) && slots_covering(address) < 2)
        report($sformatf("group 0x%h requested again while its request is outstanding (id %0d)", address, id));
      if (trace)
        $display("cycle %0d: L1 request id %0d group 0x%h", cycle, id, address);
      outstanding[id] = 1'b1;
      issued[id] = 1'b1;
      latency = latency_min + int'(draw() % 64'(latency_max - latency_min + 1));
      for (int range = 0; range < 16; range++) begin
        offset = address - slow_first[58 * range +: 58];
        if (offset < 58'(slow_count[16 * range +: 16]))
          latency = int'(slow_latency[16 * range +: 16]);
      end
      pending.push_back('{serial: next_serial, id: id, address: address, due: cycle + longint'(latency),
                          stale: 1'b0});
      next_serial++;
      requests++;
      if ($countones(outstanding) > most_outstanding)
        most_outstanding = $countones(outstanding);
    end

    if (trace && fill_valid)
      $display("cycle %0d: fill id %0d%s", cycle, fill_id, showing ? "" : " (stray)");
    if (showing) begin
      foreach (pending[i])
        if (pending[i].serial == showing_serial) begin
          if (!pending[i].stale) begin
            outstanding[pending[i].id] = 1'b0;
            if (unused_id_sent && !repeat_sent && rst_n) begin
              repeat_due = 1'b1;
              repeat_id = pending[i].id;
            end
          end
          pending.delete(i);
          break;
        end
      showing = 1'b0;
    end

    // Requests made before a reset stay in flight, as from an L1 that was not reset with the TMU,
    // unless the case resets the L1 too.
    if (!rst_n) begin
      if (l1_reset)
        pending.delete();
      foreach (pending[i])
        pending[i].stale = 1'b1;
      outstanding = '0;
      issued = '0;
      repeat_due = 1'b0;
    end

    if (!rst_n) begin
      released_edges = 0;
    end else if (released_edges < EDGE_LAST) begin
      released_edges++;
    end
  end

  // NEXT FILL AND READY
  always @(negedge clk) begin
    logic [5:0] id;
    int         due[$];
    int         pick;
    int         choice;
    int         stray;
    bit         sent;

    fill_valid = 1'b0;
    fill_id = 6'(draw());
    fill_data = draw_wide();
    sent = 1'b0;

    // Stray fills around the end of each reset, for an id never issued, one that has just been filled
    // and one still waiting
    if (rst_n && released_edges >= EDGE_FIRST - 1 && released_edges < EDGE_LAST) begin
      fill_valid = 1'b1;
      stray_fills++;
      guard = GUARD_CYCLES;
      sent = 1'b1;
    end else if (stray_given != stray_asked && rst_n && l1_req_valid && l1_req_data[63:58] == stray_id) begin
      // The case aims this fill at a request that still waits on the port, so the TMU must drop it. It is
      // sent inside a ready window too.
      fill_valid = 1'b1;
      fill_id = stray_id;
      stray_given = stray_asked;
      stray_fills++;
      guard = GUARD_CYCLES;
      sent = 1'b1;
    end else if (!unused_id_sent && rst_n && !force_ready && (requests >= stray_after || cycle > 3000)) begin
      stray = unused_id();
      if (stray >= 0) begin
        fill_valid = 1'b1;
        fill_id = 6'(stray);
        unused_id_sent = 1'b1;
        stray_fills++;
        guard = GUARD_CYCLES;
        sent = 1'b1;
      end
    end else if (repeat_due && !force_ready) begin
      fill_valid = 1'b1;
      fill_id = repeat_id;
      repeat_due = 1'b0;
      repeat_sent = 1'b1;
      stray_fills++;
      guard = GUARD_CYCLES;
      sent = 1'b1;
    end else if (repeat_sent && !waiting_sent && rst_n && !force_ready && guard == 0 && l1_req_valid) begin
      // The id on the request port is allocated but not yet issued, and the request is held back meanwhile.
      fill_valid = 1'b1;
      fill_id = l1_req_data[63:58];
      waiting_sent = 1'b1;
      stray_fills++;
      guard = GUARD_CYCLES;
      sent = 1'b1;
    end

    // Answers in any order
    if (!sent && !hold_fills) begin
      due.delete();
      foreach (pending[i])
        if (pending[i].due <= cycle)
          due.push_back(i);
      if (due.size() > 0) begin
        choice = int'(draw() % 64'(due.size()));
        pick = due[choice];
        id = pending[pick].id;
        if (pending[pick].stale && rst_n && (issued[id] || (l1_req_valid && l1_req_data[63:58] == id))) begin
          // The id is live again. The interface leaves this case to the integration, so the fill is not sent.
          pending.delete(pick);
        end else begin
          fill_valid = 1'b1;
          fill_id = id;
          fill_data = group_content(pending[pick].address);
          showing = 1'b1;
          showing_serial = pending[pick].serial;
          if (pending[pick].stale) begin
            stale_fills++;
            if (rst_n)
              guard = GUARD_CYCLES;
          end else begin
            fills++;
          end
        end
      end
    end

    if (!rst_n) begin
      l1_req_ready = 1'b0;
    end else if (guard > 0 || repeat_due) begin
      l1_req_ready = 1'b0;
      if (guard > 0)
        guard--;
    end else if (force_ready) begin
      l1_req_ready = 1'b1;
    end else begin
      l1_req_ready = int'(draw() % 100) >= stall_percent;
    end
  end

endmodule
