// Reset testbench: no control signal is unknown, or set by the power-up state, after reset.
`timescale 1ns/1ps
module tmu_reset_tb;

  localparam int CONTROLS = 3 + 4 * 9;
  localparam int BEATS = 12;                        // sample beats after the configuration beat
  localparam int FILL_LATENCY = 20;

  logic         clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         req_valid = 1'b0;
  logic [191:0] req_data = '0;
  logic         res_ready = 1'b1;
  logic         l1_req_ready = 1'b1;
  logic         fill_valid = 1'b0;
  logic [5:0]   fill_id = '0;
  logic [255:0] fill_data = '0;
  wire          req_ready;
  wire          res_valid;
  wire  [159:0] res_data;
  wire          l1_req_valid;
  wire  [63:0]  l1_req_data;
  wire  [287:0] pt_out;
  wire  [19:0]  scan_out;

  always #0.5 clk = ~clk;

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
    .pt_in        (288'd0),
    .pt_out       (pt_out),
    .scan_en      (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // CONTROL SIGNALS
  // The top's handshakes and, for each partition, the valid, credit and reset signals that cross
  // its boundary. The names work on the RTL and on the netlists, whose partition ports keep them.
`define TMU_PIPE_CONTROL(pipe) \
  dut.pipe.rst_n, dut.pipe.req_valid, dut.pipe.req_pop, dut.pipe.res_valid, dut.pipe.miss_valid, \
  dut.pipe.miss_credit, dut.pipe.fill_valid, dut.pipe.cfg_valid, dut.pipe.idle

  wire [CONTROLS-1:0] control = {req_ready, res_valid, l1_req_valid, `TMU_PIPE_CONTROL(u_pipe0),
                                 `TMU_PIPE_CONTROL(u_pipe1), `TMU_PIPE_CONTROL(u_pipe2),
                                 `TMU_PIPE_CONTROL(u_pipe3)};
  string control_name [CONTROLS];

  initial begin
    string pipe_signals [9];
    pipe_signals = '{"rst_n", "req_valid", "req_pop", "res_valid", "miss_valid", "miss_credit", "fill_valid",
                     "cfg_valid", "idle"};
    control_name[CONTROLS - 1] = "req_ready";
    control_name[CONTROLS - 2] = "res_valid";
    control_name[CONTROLS - 3] = "l1_req_valid";
    for (int pipe = 0; pipe < 4; pipe++) begin
      for (int signal = 0; signal < 9; signal++) begin
        control_name[CONTROLS - 4 - 9 * pipe - signal] = $sformatf("u_pipe%0d.%s", pipe, pipe_signals[signal]);
      end
    end
  end

  // CHECKS
  // The top's handshakes are gated by the synchronised reset, so they must be known and low from
  // the moment rst_n falls until two edges after it rises. The partitions' boundary signals come
  // from registers behind the top's reset register and the partition's own, so they are checked
  // from the third edge after rst_n falls. Everything is sampled mid-cycle. Data outputs are
  // checked only while their valid is high, since they may be unknown otherwise.
  localparam int PIPE_RESET_EDGES = 3;

  logic top_checking = 1'b0;
  logic pipe_checking = 1'b0;
  logic in_reset = 1'b0;
  int   cycle = 0;
  int   failures = 0;
  int   first_known = -1;
  int   assert_cycle = -1;
  logic tracing = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic report(string message);
    failures++;
    $display("RESET FAIL cycle %0d (%0d after rst_n fell) at %0.0f ps: %s", cycle, cycle - assert_cycle,
             $realtime * 1000.0, message);
    if (failures == 10) begin
      $display("RESET FAIL stopped at the tenth failure");
      $fatal(1);
    end
  endtask

  always @(negedge clk) begin
    for (int i = CONTROLS - 3; i < CONTROLS; i++) begin
      if (top_checking && $isunknown(control[i])) begin
        report($sformatf("%s is %b", control_name[i], control[i]));
      end
      if (top_checking && in_reset && control[i] !== 1'b0) begin
        report($sformatf("%s is %b in reset", control_name[i], control[i]));
      end
    end
    for (int i = 0; i < CONTROLS - 3; i++) begin
      if (pipe_checking && $isunknown(control[i])) begin
        report($sformatf("%s is %b", control_name[i], control[i]));
      end
    end
    if (pipe_checking && first_known < 0 && !$isunknown(control)) begin
      first_known = cycle;
    end
    if (pipe_checking && tracing) begin
      $display("trace %0d %h %h %h", cycle - assert_cycle, control, res_valid ? res_data : 160'd0,
               l1_req_valid ? l1_req_data : 64'd0);
    end
    if (top_checking && res_valid === 1'b1 && $isunknown(res_data)) begin
      report($sformatf("res_data is %h while res_valid is high", res_data));
    end
    if (top_checking && l1_req_valid === 1'b1 && $isunknown(l1_req_data)) begin
      report($sformatf("l1_req_data is %h while l1_req_valid is high", l1_req_data));
    end
  end

  // SETTLE POINT
  // At gate level the script proves some flops' next state constant while reset is held, where the
  // cell models stay unknown. Their proven values are deposited at the settle point, after the
  // reset condition has been checked in that cycle and the one before, and checked again before
  // reset ends.
`ifdef RESET_DEPOSIT
`include "reset_deposit.svh"
`else
  task automatic reset_hold_check();
  endtask

  task automatic reset_deposit();
  endtask

  task automatic reset_deposit_check();
  endtask
`endif

  // PARTITION STIMULUS
  // The RTL run records the inputs of u_pipe0 at every falling edge, for the partition's own run.
  int record_file = 0;

  always @(negedge clk) begin
    if (record_file != 0) begin
      $fwrite(record_file, "%b\n", {pipe_checking, dut.u_pipe0.rst_n, dut.u_pipe0.req_valid, dut.u_pipe0.req_data,
                                   dut.u_pipe0.miss_credit, dut.u_pipe0.fill_valid, dut.u_pipe0.fill_key,
                                   dut.u_pipe0.fill_data, dut.u_pipe0.cfg_valid, dut.u_pipe0.cfg_slot});
    end
  end

  // L1 MODEL
  // Answers every request FILL_LATENCY cycles later with data made from its address.
  logic [63:0] pending [$];
  int          due [$];
  int          l1_requests = 0;

  // Transfers are counted mid-cycle, ahead of the edge that takes them, and only from reset on,
  // since before it the outputs show whatever state the flops powered up in.
  always @(negedge clk) begin
    if (top_checking && l1_req_valid === 1'b1 && l1_req_ready) begin
      l1_requests++;
      pending.push_back(l1_req_data);
      due.push_back(cycle + FILL_LATENCY);
    end
  end

  logic [63:0] request;

  always @(negedge clk) begin
    fill_valid <= 1'b0;
    if (due.size() != 0 && due[0] <= cycle) begin
      request = pending.pop_front();
      fill_valid <= 1'b1;
      fill_id <= request[63:58];
      for (int block = 0; block < 4; block++) begin
        fill_data[64 * block +: 64] <= {request[57:0], 6'(block)} * 64'h9E37_79B9_7F4A_7C15;
      end
      void'(due.pop_front());
    end
  end

  // REQUESTS
  function automatic logic [191:0] config_beat(logic [2:0] slot, logic [57:0] base, logic [3:0] log2w,
                                               logic [3:0] log2h);
    logic [191:0] beat;
    beat = '0;
    beat[35:0] = base[35:0];
    beat[38:36] = slot;
    beat[47:46] = 2'd2;
    beat[69:48] = base[57:36];
    beat[73:70] = log2w;
    beat[77:74] = log2h;
    return beat;
  endfunction

  function automatic logic [47:0] sample_lane(logic [6:0] tag, logic [2:0] slot, logic [17:0] u, logic [17:0] v);
    return {2'd1, tag, slot, v, u};
  endfunction

  task automatic send(logic [191:0] beat);
    @(negedge clk);
    req_valid = 1'b1;
    req_data = beat;
    do begin
      @(posedge clk);
    end while (req_ready !== 1'b1);
    @(negedge clk);
    req_valid = 1'b0;
    req_data = '0;
  endtask

  int results = 0;
  int reset_cycles = 16;
  int idle_cycles = 200;

  always @(negedge clk) begin
    if (top_checking && res_valid === 1'b1 && res_ready) begin
      results <= results + 1;
    end
  end

  // A design that never raises req_ready would hold the sequence below forever.
  initial begin
    #6000;
    $display("RESET FAIL no end after 6000 cycles, %0d of %0d result beats", results, BEATS);
    $fatal(1);
  end

  // The pass-through stages have no reset, so before the first edge they show the power-up state.
  initial begin
    #0.1 $display("power-up pt_out %h", pt_out);
  end

  // SEQUENCE
  // rst_n is unknown for the first cycles of power-up, then falls and rises between edges.
  initial begin
    logic [191:0] beat;
    logic [31:0]  coordinates;                      // fixed sequence, the same in every simulator and seed
    string        record_name;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    tracing = $test$plusargs("trace");
    if ($value$plusargs("record=%s", record_name)) begin
      record_file = $fopen(record_name, "w");
    end
    if (reset_cycles < PIPE_RESET_EDGES + 3) begin
      $display("RESET FAIL reset_cycles must be at least %0d", PIPE_RESET_EDGES + 3);
      $fatal(1);
    end

    repeat (3) @(posedge clk);
    #0.3 rst_n = 1'b0;
    assert_cycle = cycle;
    in_reset = 1'b1;
    #0.01 top_checking = 1'b1;
    repeat (PIPE_RESET_EDGES) @(posedge clk);
    pipe_checking = 1'b1;
    @(negedge clk) reset_hold_check();
    @(posedge clk);
    @(negedge clk) reset_hold_check();
    $display("reset settle at %0.0f ps", $realtime * 1000.0);
    reset_deposit();
    if ($test$plusargs("settle_only")) begin
      $finish;
    end
    repeat (reset_cycles - PIPE_RESET_EDGES - 2) @(posedge clk);
    @(negedge clk) reset_deposit_check();
    @(posedge clk);
    #0.3 rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #0.1 in_reset = 1'b0;
    repeat (idle_cycles) @(posedge clk);

    send(config_beat(3'd1, 58'h1_0000, 4'd5, 4'd6));
    coordinates = 32'd1;
    for (int i = 0; i < BEATS; i++) begin
      beat = '0;
      for (int lane = 0; lane < 4; lane++) begin
        coordinates = coordinates * 32'd1664525 + 32'd1013904223;
        beat[48 * lane +: 48] = sample_lane(7'(4 * i + lane), 3'd1, 18'(coordinates[31:20]),
                                            18'(coordinates[12:0]));
      end
      send(beat);
    end

    fork
      wait (results == BEATS);
      repeat (4000) @(posedge clk);
    join_any
    repeat (20) @(posedge clk);

    $display("every control signal known from cycle %0d, %0d edges after rst_n fell", first_known,
             first_known - assert_cycle);
    $display("%0d of %0d result beats, %0d L1 requests, %0d left unanswered", results, BEATS, l1_requests,
             due.size());
    if (results != BEATS) begin
      report($sformatf("only %0d of %0d result beats arrived", results, BEATS));
    end
    if (failures != 0) begin
      $display("RESET FAIL %0d failed checks", failures);
      $fatal(1);
    end
    if (record_file != 0) begin
      $fclose(record_file);
    end
    $display("RESET PASS %0d cycles checked", cycle - assert_cycle);
    $finish;
  end

endmodule
