// Miss input registers, drop window, per-partition miss FIFOs and the round-robin arbiter.
module tmu_miss_arbiter
  import tmu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // PARTITION MISS PORTS
  input  logic [PIPES-1:0]           pipe_miss_valid,
  input  logic [PIPES*KEY_W-1:0]     pipe_miss_key,
  output logic [PIPES-1:0]           pipe_miss_credit,

  // FILL ON THE PARTITION PORTS
  input  logic [PIPES-1:0]           pipe_fill_valid,
  input  logic [KEY_W-1:0]           pipe_fill_key,

  // GRANT TO Q1
  input  logic                       grant_ready,
  output logic                       grant_valid,
  output logic [KEY_W-1:0]           grant_key,
  output logic [$clog2(PIPES)-1:0]   grant_pipe,
  output logic                       grant_drop,

  // ACTIVITY
  output logic                       busy,
  output logic                       fill_recent      // a fill on the partition ports in the last four cycles
);

  localparam int PIPE_W     = $clog2(PIPES);
  localparam int FIFO_DEPTH = MISS_CREDITS;
  localparam int FIFO_PTR_W = $clog2(FIFO_DEPTH);

  // A stale miss reaches the input register no later than three cycles after its fill was on the
  // partition ports, and a fresh one for the same key no earlier than nine (Cache protocol, stale
  // misses). Four cycles drop every stale miss, and a window reaching the ninth cycle could drop a
  // fresh miss of a head that then never completes.
  localparam int WINDOW     = 4;

  // INPUT REGISTERS
  logic [PIPES-1:0] in_valid_q;
  logic [KEY_W-1:0] in_key_q [PIPES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= '0;
    end else begin
      in_valid_q <= pipe_miss_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      in_key_q[p] <= pipe_miss_key[KEY_W*p +: KEY_W];
    end
  end

  // DROP WINDOW
  // Age 0 is the fill on the partition ports in this cycle, age a the fill of a cycles before.
  logic [PIPES-1:0] history_mask_q [WINDOW-1];
  logic [KEY_W-1:0] history_key_q  [WINDOW-1];
  logic [PIPES-1:0] window_mask    [WINDOW];
  logic [KEY_W-1:0] window_key     [WINDOW];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int a = 0; a < WINDOW - 1; a++) begin
        history_mask_q[a] <= '0;
      end
    end else begin
      history_mask_q[0] <= pipe_fill_valid;
      for (int a = 1; a < WINDOW - 1; a++) begin
        history_mask_q[a] <= history_mask_q[a-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    history_key_q[0] <= pipe_fill_key;
    for (int a = 1; a < WINDOW - 1; a++) begin
      history_key_q[a] <= history_key_q[a-1];
    end
  end

  always_comb begin
    window_mask[0] = pipe_fill_valid;
    window_key[0]  = pipe_fill_key;
    for (int a = 1; a < WINDOW; a++) begin
      window_mask[a] = history_mask_q[a-1];
      window_key[a]  = history_key_q[a-1];
    end
  end

  logic [PIPES-1:0] in_stale;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      in_stale[p] = 1'b0;
      for (int a = 0; a < WINDOW; a++) begin
        in_stale[p] = in_stale[p] | (window_mask[a][p] & (window_key[a] == in_key_q[p]));
      end
    end
  end

  always_comb begin
    fill_recent = 1'b0;
    for (int a = 0; a < WINDOW; a++) begin
      fill_recent = fill_recent | (|window_mask[a]);
    end
  end

  // MISS FIFOS
  // The partition's credits cover its input register and FIFO together, so a push is never refused.
  // A miss dropped by the window is pushed with its drop flag set and leaves at the head, so every
  // FIFO returns at most one credit per cycle.
  logic [KEY_W-1:0]      fifo_key_q  [PIPES][FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_drop_q [PIPES];
  logic [FIFO_PTR_W-1:0] write_q     [PIPES];
  logic [FIFO_PTR_W-1:0] read_q      [PIPES];
  logic [FIFO_PTR_W:0]   count_q     [PIPES];
  logic [FIFO_DEPTH-1:0] fill_hit    [PIPES];
  logic [KEY_W-1:0]      head_key    [PIPES];
  logic [PIPES-1:0]      head_valid;
  logic [PIPES-1:0]      head_drop;
  logic [PIPES-1:0]      head_fill_hit;
  logic [PIPES-1:0]      request;
  logic [PIPES-1:0]      pop;

  // Every miss waiting in a FIFO while a fill of its key goes to its partition is dropped.
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      for (int j = 0; j < FIFO_DEPTH; j++) begin
        fill_hit[p][j] = pipe_fill_valid[p] & (fifo_key_q[p][j] == pipe_fill_key);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      head_key[p]      = fifo_key_q[p][read_q[p]];
      head_valid[p]    = count_q[p] != '0;
      head_drop[p]     = fifo_drop_q[p][read_q[p]];
      head_fill_hit[p] = fill_hit[p][read_q[p]];
      request[p]       = head_valid[p] & ~head_drop[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      for (int j = 0; j < FIFO_DEPTH; j++) begin
        if (in_valid_q[p] && write_q[p] == FIFO_PTR_W'(j)) begin
          fifo_key_q[p][j]  <= in_key_q[p];
          fifo_drop_q[p][j] <= in_stale[p];
        end else begin
          fifo_drop_q[p][j] <= fifo_drop_q[p][j] | fill_hit[p][j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      if (!rst_n) begin
        write_q[p] <= '0;
        read_q[p]  <= '0;
        count_q[p] <= '0;
      end else begin
        if (in_valid_q[p]) begin
          write_q[p] <= write_q[p] + 1'b1;
        end
        if (pop[p]) begin
          read_q[p] <= read_q[p] + 1'b1;
        end
        count_q[p] <= count_q[p] + (FIFO_PTR_W+1)'(in_valid_q[p]) - (FIFO_PTR_W+1)'(pop[p]);
      end
    end
  end

  // ROUND-ROBIN ARBITER
  // The search starts at the partition after the last one served.
  logic [PIPE_W-1:0] last_q;
  logic [PIPE_W-1:0] pick;
  logic              take;

  always_comb begin
    pick = last_q;
    for (int k = PIPES; k >= 1; k--) begin
      if (request[last_q + PIPE_W'(k)]) begin
        pick = last_q + PIPE_W'(k);
      end
    end
  end

  assign take = grant_ready & (|request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= '0;
    end else if (take) begin
      last_q <= pick;
    end
  end

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      pop[p] = (take & (pick == PIPE_W'(p))) | (head_valid[p] & head_drop[p]);
    end
  end

  assign grant_valid = take;
  assign grant_key   = head_key[pick];
  assign grant_pipe  = pick;
  assign grant_drop  = head_fill_hit[pick];

  // CREDIT RETURN
  logic [PIPES-1:0] credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= pop;
    end
  end

  assign pipe_miss_credit = credit_q;

  // ACTIVITY
  always_comb begin
    busy = |in_valid_q;
    for (int p = 0; p < PIPES; p++) begin
      busy = busy | head_valid[p];
    end
  end

endmodule
