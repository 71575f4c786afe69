// Reset testbench of the partition alone, replaying the inputs that u_pipe0 saw in the top's RTL run.
`timescale 1ns/1ps
module reset_pipe_tb;

  localparam int WIDTH = 1 + 1 + 1 + 56 + 1 + 1 + 19 + 256 + 1 + 3;
  localparam int DEPTH = 8192;

  logic             clk = 1'b0;
  logic [WIDTH-1:0] stimulus [DEPTH];
  logic             checking;
  logic             rst_n;
  logic             req_valid;
  logic [55:0]      req_data;
  logic             miss_credit;
  logic             fill_valid;
  logic [18:0]      fill_key;
  logic [255:0]     fill_data;
  logic             cfg_valid;
  logic [2:0]       cfg_slot;
  wire              req_pop;
  wire              res_valid;
  wire  [38:0]      res_data;
  wire              miss_valid;
  wire  [18:0]      miss_key;
  wire              idle;
  wire  [3:0]       scan_out;

  always #0.5 clk = ~clk;

  tmu_pipe dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (req_valid),
    .req_data    (req_data),
    .req_pop     (req_pop),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .miss_valid  (miss_valid),
    .miss_key    (miss_key),
    .miss_credit (miss_credit),
    .fill_valid  (fill_valid),
    .fill_key    (fill_key),
    .fill_data   (fill_data),
    .cfg_valid   (cfg_valid),
    .cfg_slot    (cfg_slot),
    .idle        (idle),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  // CHECKS
  wire [3:0] control = {req_pop, res_valid, miss_valid, idle};
  string     control_name [4] = '{"req_pop", "res_valid", "miss_valid", "idle"};
  int        cycle = 0;
  int        cycles = 0;
  int        failures = 0;
  int        checked = 0;
  logic      tracing = 1'b0;

  task automatic report(string message);
    failures++;
    $display("RESET FAIL cycle %0d at %0.0f ps: %s", cycle, $realtime * 1000.0, message);
    if (failures == 10) begin
      $display("RESET FAIL stopped at the tenth failure");
      $fatal(1);
    end
  endtask

  // SETTLE POINT
  // The same as in the top's testbench: the fifth falling edge of the partition's run after the
  // top's rst_n fell, which is the second after checking starts.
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

  // REPLAY
  // Inputs change at the falling edge, where the registered outputs are also checked. The check
  // flag is the top's own, so both benches check from the same edge.
  int checking_edges = 0;

  always @(negedge clk) begin
    if (cycle < cycles) begin
      {checking, rst_n, req_valid, req_data, miss_credit, fill_valid, fill_key, fill_data, cfg_valid, cfg_slot} =
        stimulus[cycle];
    end
    if (checking === 1'b1) begin
      for (int i = 0; i < 4; i++) begin
        if ($isunknown(control[i])) begin
          report($sformatf("%s is %b", control_name[i], control[i]));
        end
      end
      if (res_valid === 1'b1 && $isunknown(res_data)) begin
        report($sformatf("res_data is %h while res_valid is high", res_data));
      end
      if (miss_valid === 1'b1 && $isunknown(miss_key)) begin
        report($sformatf("miss_key is %h while miss_valid is high", miss_key));
      end
      if (tracing) begin
        $display("trace %0d %b %h %h", cycle, control, res_valid ? res_data : 39'd0, miss_valid ? miss_key : 19'd0);
      end
      checked++;
      checking_edges++;
      if (checking_edges == 1 || checking_edges == 2) begin
        reset_hold_check();
      end
      if (checking_edges == 2) begin
        $display("reset settle at %0.0f ps", $realtime * 1000.0);
        reset_deposit();
        if ($test$plusargs("settle_only")) begin
          $finish;
        end
      end
      if (rst_n === 1'b0 && checking_edges > 2) begin
        reset_deposit_check();
      end
    end
    cycle++;
  end

  initial begin
    string file;
    if (!$value$plusargs("stimulus=%s", file) || !$value$plusargs("cycles=%d", cycles) || cycles > DEPTH) begin
      $display("RESET FAIL give +stimulus=FILE and +cycles=N, N at most %0d", DEPTH);
      $fatal(1);
    end
    $readmemb(file, stimulus, 0, cycles - 1);
    tracing = $test$plusargs("trace");
    #0.1 $display("power-up %h %h", res_data, miss_key);
    wait (cycle == cycles + 1);
    $display("%0d cycles replayed, %0d checked", cycles, checked);
    if (failures != 0) begin
      $display("RESET FAIL %0d failed checks", failures);
      $fatal(1);
    end
    $display("RESET PASS %0d cycles checked", checked);
    $finish;
  end

endmodule
