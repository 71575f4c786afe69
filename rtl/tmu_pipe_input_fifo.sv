// Sample queue of the lookup: the head, the next sample and an eight-deep FIFO.
module tmu_pipe_input_fifo
  import tmu_pipe_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  sample_t    push_sample,
  input  logic       advance,     // the head hit and leaves
  input  logic [9:0] probe_slot,  // one-hot entry read by a probe
  output logic [9:0] head_slot,   // one-hot entry of the head
  output logic [9:0] filled,      // entries in use
  output logic       head_valid,
  output logic       next_valid,  // a sample at position 1
  output sideband_t  head_side,
  output cache_t     head_cache,
  output cache_t     next_cache,  // sample at position 1
  output cache_t     probe_cache,
  output logic       fifo_pop     // one sample left the FIFO part
);

  // The ten entries form one ring, so no sample moves between registers.
  // The head and position 1 stand for the lookup and stage 5 registers, and
  // the positions from 2 up are the FIFO whose credits the top counts.
  sample_t    entry [10];
  logic [9:0] tail_slot;
  logic [9:0] next_slot;
  logic [3:0] count_q;

  assign next_slot  = {head_slot[8:0], head_slot[9]};
  assign head_valid = |(filled & head_slot);
  assign next_valid = |(filled & next_slot);

  // CREDIT RETURN
  // A sample leaves the FIFO when it reaches position 1 or the head, either by
  // the ring moving on or by arriving behind fewer than two samples.
  always_comb begin
    if (advance) begin
      fifo_pop = (count_q >= 4'd3) || (push && count_q <= 4'd2);
    end else begin
      fifo_pop = push && (count_q <= 4'd1);
    end
  end

  // POINTERS AND OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_slot <= 10'd1;
      tail_slot <= 10'd1;
      filled    <= 10'd0;
      count_q   <= 4'd0;
    end else begin
      if (push) begin
        tail_slot <= {tail_slot[8:0], tail_slot[9]};
      end
      if (advance) begin
        head_slot <= next_slot;
      end
      filled  <= (filled & ~(advance ? head_slot : 10'd0)) | (push ? tail_slot : 10'd0);
      count_q <= count_q + {3'd0, push} - {3'd0, advance};
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    for (int i = 0; i < 10; i++) begin
      if (push && tail_slot[i]) begin
        entry[i] <= push_sample;
      end
    end
  end

  // READ PORTS
  // One-hot AND-OR selects from registered pointers.
  sample_t head_sum  [11];
  cache_t  next_sum  [11];
  cache_t  probe_sum [11];
  sample_t head_sample;

  assign head_sum[0]  = '0;
  assign next_sum[0]  = '0;
  assign probe_sum[0] = '0;

  for (genvar i = 0; i < 10; i++) begin : g_read
    sample_t held;
    assign held           = entry[i];
    assign head_sum[i+1]  = head_sum[i]  | (head_slot[i]  ? held : '0);
    assign next_sum[i+1]  = next_sum[i]  | (next_slot[i]  ? held.cache : '0);
    assign probe_sum[i+1] = probe_sum[i] | (probe_slot[i] ? held.cache : '0);
  end

  assign head_sample = head_sum[10];
  assign head_side   = head_sample.side;
  assign head_cache  = head_sample.cache;
  assign next_cache  = next_sum[10];
  assign probe_cache = probe_sum[10];

endmodule
