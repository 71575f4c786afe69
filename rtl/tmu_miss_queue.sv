// Miss queue of 64 entries with the split compare, merge, allocation and the L1 request stages.
module tmu_miss_queue
  import tmu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // GRANT FROM THE ARBITER
  output logic                       grant_ready,
  input  logic                       grant_valid,
  input  logic [KEY_W-1:0]           grant_key,
  input  logic [$clog2(PIPES)-1:0]   grant_pipe,
  input  logic                       grant_drop,

  // FILL ON THE PARTITION PORTS
  input  logic [PIPES-1:0]           pipe_fill_valid,
  input  logic [KEY_W-1:0]           pipe_fill_key,

  // DESCRIPTOR SLOTS
  input  logic [SLOTS*BASE_W-1:0]    desc_base,
  input  logic [SLOTS*LOG2_W-1:0]    desc_log2w,
  input  logic [SLOTS*LOG2_W-1:0]    desc_log2h,

  // L1 REQUEST PORT
  output logic                       l1_req_valid,
  input  logic                       l1_req_ready,
  output logic [L1_REQ_W-1:0]        l1_req_data,

  // FILL ARRIVAL
  output logic [MISS_ENTRIES-1:0]    entry_issued,
  output logic                       transfer_valid,
  output logic [FILL_ID_W-1:0]       transfer_id,
  input  logic                       arrive_valid,
  input  logic [FILL_ID_W-1:0]       arrive_id,

  // DRAIN
  input  logic                       drain_valid,
  input  logic [FILL_ID_W-1:0]       drain_id,
  output logic [PIPES-1:0]           drain_mask,
  output logic [KEY_W-1:0]           drain_key,

  // ACTIVITY
  output logic                       busy
);

  localparam int ENTRIES  = MISS_ENTRIES;
  localparam int ID_W     = FILL_ID_W;
  localparam int PIPE_W   = $clog2(PIPES);
  localparam int OFFSET_W = 2 * GCOORD_W;

  typedef enum logic [1:0] {
    FREE,
    WAITING,
    ISSUED,
    ARRIVED
  } entry_state_t;

  // ENTRIES
  entry_state_t       state_q      [ENTRIES];
  logic [KEY_W-1:0]   entry_key_q  [ENTRIES];
  logic [PIPES-1:0]   entry_mask_q [ENTRIES];
  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] freed;

  // TRANSFER REGISTER
  // l1_req_ready reaches only this register and the output and skid enables. The entry moves to
  // issued one cycle after its transfer, and the fill check compares with this register meanwhile, so
  // a fill that arrives in the transfer cycle is still accepted. Arrivals come from the staging's
  // arrival register and always find the entry issued.
  logic            transfer_q;
  logic [ID_W-1:0] transfer_id_q;
  logic            transfer;
  logic [ID_W-1:0] out_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_q <= 1'b0;
    end else begin
      transfer_q <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    transfer_id_q <= out_id;
  end

  assign transfer_valid = transfer_q;
  assign transfer_id    = transfer_id_q;

  logic [ENTRIES-1:0] issue;
  logic [ENTRIES-1:0] arrive;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      issue[i]        = transfer_q & (transfer_id_q == ID_W'(i));
      arrive[i]       = arrive_valid & (arrive_id == ID_W'(i));
      freed[i]        = drain_valid & (drain_id == ID_W'(i));
      entry_free[i]   = state_q[i] == FREE;
      entry_issued[i] = state_q[i] == ISSUED;
    end
  end

  // LOWEST FREE ENTRY
  // Prefix OR in log steps, so the one-hot select is six gates deep rather than a 64-bit chain.
  logic [ENTRIES-1:0] free_at_or_below;
  logic [ENTRIES-1:0] lowest_free;
  logic [ID_W-1:0]    lowest_free_id;

  always_comb begin
    free_at_or_below = entry_free;
    for (int level = 0; level < ID_W; level++) begin
      free_at_or_below = free_at_or_below | (free_at_or_below << (1 << level));
    end
  end

  assign lowest_free = entry_free & ~(free_at_or_below << 1);

  always_comb begin
    lowest_free_id = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      lowest_free_id = lowest_free_id | (lowest_free[i] ? ID_W'(i) : '0);
    end
  end

  // Q1 COMPARE
  logic               q1_valid_q;
  logic [KEY_W-1:0]   q1_key_q;
  logic [PIPE_W-1:0]  q1_pipe_q;
  logic               q1_drop_q;
  logic [ENTRIES-1:0] q1_match;
  logic               q1_fill_hit;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      q1_match[i] = ~entry_free[i] & (entry_key_q[i] == q1_key_q);
    end
  end

  assign q1_fill_hit = pipe_fill_valid[q1_pipe_q] & (pipe_fill_key == q1_key_q);

  // FULL FLAG
  // The stall reaches the arbiter's pointers in the same cycle, so it takes a registered full flag
  // kept from an entry count instead of the 64-entry free search.
  logic [ID_W:0] entry_count_q;
  logic          full_q;
  logic          alloc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count_q <= '0;
      full_q        <= 1'b0;
    end else begin
      entry_count_q <= entry_count_q + (ID_W+1)'(alloc) - (ID_W+1)'(drain_valid);
      full_q        <= ~drain_valid & (full_q | (alloc & (entry_count_q == (ID_W+1)'(ENTRIES - 1))));
    end
  end

  // Q2 DECISION
  logic               q2_valid_q;
  logic [KEY_W-1:0]   q2_key_q;
  logic [PIPE_W-1:0]  q2_pipe_q;
  logic               q2_drop_q;
  logic [ENTRIES-1:0] q2_match_q;
  logic               q2_fill_hit;
  logic               q2_drop;
  logic               q2_keep;
  logic [PIPES-1:0]   q2_pipe_bit;
  logic [ENTRIES-1:0] merge_into;
  logic               need_entry;
  logic               stall;
  logic [ENTRIES-1:0] alloc_onehot;
  logic               same_key;

  assign q2_fill_hit = pipe_fill_valid[q2_pipe_q] & (pipe_fill_key == q2_key_q);
  assign q2_drop     = q2_drop_q | q2_fill_hit;
  assign q2_keep     = q2_valid_q & ~q2_drop;
  assign q2_pipe_bit = PIPES'(1) << q2_pipe_q;
  assign merge_into  = q2_match_q & {ENTRIES{q2_keep}};
  assign need_entry  = q2_keep & ~(|q2_match_q);
  assign alloc       = need_entry & ~full_q;

  // A fill on the partition ports means that the drain freed an entry in the cycle before, so the
  // queue is never full while the fill compare can drop Q2. The stall therefore leaves that compare out
  // and is built from registers alone.
  assign stall = q2_valid_q & ~q2_drop_q & ~(|q2_match_q) & full_q;

  assign alloc_onehot = lowest_free & {ENTRIES{alloc}};
  assign same_key     = q1_key_q == q2_key_q;

  assign grant_ready = ~(q1_valid_q & stall);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q1_valid_q <= 1'b0;
      q2_valid_q <= 1'b0;
    end else begin
      if (grant_ready) begin
        q1_valid_q <= grant_valid;
      end
      if (!stall) begin
        q2_valid_q <= q1_valid_q;
      end
    end
  end

  // The match vector loses the entry that the drain frees at this edge, and gains the entry that Q2
  // allocates at this edge when Q1 holds the same key. A key is then never in two entries.
  always_ff @(posedge clk) begin
    if (grant_ready) begin
      q1_key_q  <= grant_key;
      q1_pipe_q <= grant_pipe;
      q1_drop_q <= grant_drop;
    end else begin
      q1_drop_q <= q1_drop_q | q1_fill_hit;
    end

    if (!stall) begin
      q2_key_q   <= q1_key_q;
      q2_pipe_q  <= q1_pipe_q;
      q2_drop_q  <= q1_drop_q | q1_fill_hit;
      q2_match_q <= (q1_match & ~freed) | (alloc_onehot & {ENTRIES{same_key}});
    end else begin
      q2_match_q <= q2_match_q & ~freed;
    end
  end

  // ENTRY UPDATE
  // The key and mask are written into the lowest free entry whenever Q2 holds a miss. A free entry's
  // key and mask are never read, so only the state waits for the allocation decision. The key and
  // the mask of an entry have a clock gate each, because a merge writes the mask alone.
  logic [ENTRIES-1:0] key_write;
  logic [ENTRIES-1:0] mask_write;

  assign key_write  = lowest_free & {ENTRIES{q2_valid_q}};
  assign mask_write = key_write | merge_into;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic             key_clk;
    logic             mask_clk;
    logic [KEY_W-1:0] key_q;
    logic [PIPES-1:0] mask_q;

    tmu_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (key_write[i]),
      .test_enable (scan_en),
      .gclk        (key_clk)
    );

    tmu_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (mask_write[i]),
      .test_enable (scan_en),
      .gclk        (mask_clk)
    );

    always_ff @(posedge key_clk) begin
      key_q <= q2_key_q;
    end

    always_ff @(posedge mask_clk) begin
      mask_q <= key_write[i] ? q2_pipe_bit : mask_q | q2_pipe_bit;
    end

    assign entry_key_q[i]  = key_q;
    assign entry_mask_q[i] = mask_q;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!rst_n) begin
        state_q[i] <= FREE;
      end else begin
        case (state_q[i])
          FREE: begin
            if (alloc_onehot[i]) begin
              state_q[i] <= WAITING;
            end
          end
          WAITING: begin
            if (issue[i]) begin
              state_q[i] <= ISSUED;
            end
          end
          ISSUED: begin
            if (arrive[i]) begin
              state_q[i] <= ARRIVED;
            end
          end
          default: begin
            if (freed[i]) begin
              state_q[i] <= FREE;
            end
          end
        endcase
      end
    end
  end

  // DRAIN READ
  // A merge decided in the drain cycle joins the fill being sent.
  assign drain_key  = entry_key_q[drain_id];
  assign drain_mask = entry_mask_q[drain_id] | (q2_match_q[drain_id] & q2_keep ? q2_pipe_bit : '0);

  // REQUEST ORDER FIFO
  // The head register is loaded straight from Q2 when the FIFO is empty. Every index in the FIFO is
  // a waiting entry and the head register holds one more whenever the FIFO is not empty, so at most
  // 63 indices are ever stored and equal pointers mean empty. The row at the write pointer is never
  // in use and is written in every cycle, so the allocation decision only moves the pointer.
  logic [ID_W-1:0] order_mem [ENTRIES];
  logic [ID_W-1:0] order_write_q;
  logic [ID_W-1:0] order_read_q;
  logic            order_stored;
  logic            head_valid_q;
  logic [ID_W-1:0] head_id_q;
  logic            head_load;
  logic            order_push;

  assign order_stored = order_write_q != order_read_q;
  assign order_push   = alloc & (order_stored | ~head_load);

  always_ff @(posedge clk) begin
    order_mem[order_write_q] <= lowest_free_id;
    if (head_load) begin
      head_id_q <= order_stored ? order_mem[order_read_q] : lowest_free_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q  <= 1'b0;
      order_write_q <= '0;
      order_read_q  <= '0;
    end else begin
      if (head_load) begin
        head_valid_q <= order_stored | alloc;
      end
      if (head_load && order_stored) begin
        order_read_q <= order_read_q + 1'b1;
      end
      if (order_push) begin
        order_write_q <= order_write_q + 1'b1;
      end
    end
  end

  // REQUEST STAGE CONTROL
  logic skid_valid_q;
  logic a_valid_q;
  logic b_valid_q;
  logic a_load;
  logic b_load;
  logic b_send;

  assign b_send    = b_valid_q & ~skid_valid_q;
  assign b_load    = ~b_valid_q | ~skid_valid_q;
  assign a_load    = ~a_valid_q | b_load;
  assign head_load = ~head_valid_q | a_load;

  // STAGE A KEY READ
  // Both coordinates are interleaved over their low min(log2 width, log2 height) - 3 bits.
  logic [LOG2_W-1:0] slot_interleave [SLOTS];
  logic [KEY_W-1:0]  head_key;
  logic [ID_W-1:0]   a_id_q;
  logic [KEY_W-1:0]  a_key_q;
  logic [LOG2_W-1:0] a_interleave_q;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [LOG2_W-1:0] log2w;
      logic [LOG2_W-1:0] log2h;
      log2w = desc_log2w[LOG2_W*s +: LOG2_W];
      log2h = desc_log2h[LOG2_W*s +: LOG2_W];
      slot_interleave[s] = (log2w < log2h ? log2w : log2h) - LOG2_W'(3);
    end
  end

  assign head_key = entry_key_q[head_id_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
    end else if (a_load) begin
      a_valid_q <= head_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (a_load) begin
      a_id_q         <= head_id_q;
      a_key_q        <= head_key;
      a_interleave_q <= slot_interleave[head_key[KEY_W-1 -: SLOT_W]];
    end
  end

  // STAGE B TWIDDLE AND BASE
  // Above the interleaved bits the longer coordinate continues alone. The shorter one has no bits there
  // for a texture of legal size, so the OR of both is shifted up.
  logic [GCOORD_W-1:0] a_gx;
  logic [GCOORD_W-1:0] a_gy;
  logic [SLOT_W-1:0]   a_slot;
  logic [OFFSET_W-1:0] a_offset;
  logic [ID_W-1:0]     b_id_q;
  logic [BASE_W-1:0]   b_base_q;
  logic [OFFSET_W-1:0] b_offset_q;

  assign a_gx   = a_key_q[GCOORD_W-1:0];
  assign a_gy   = a_key_q[2*GCOORD_W-1:GCOORD_W];
  assign a_slot = a_key_q[KEY_W-1 -: SLOT_W];

  always_comb begin
    logic [OFFSET_W-1:0] interleaved;
    logic [OFFSET_W-1:0] upper;
    for (int i = 0; i < GCOORD_W; i++) begin
      logic low;
      low                    = LOG2_W'(i) < a_interleave_q;
      interleaved[2*i]       = a_gy[i] & low;
      interleaved[2*i+1]     = a_gx[i] & low;
      upper[i]               = (a_gx[i] | a_gy[i]) & ~low;
      upper[GCOORD_W+i]      = 1'b0;
    end
    a_offset = interleaved | (upper << a_interleave_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
    end else if (b_load) begin
      b_valid_q <= a_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (b_load) begin
      b_id_q     <= a_id_q;
      b_base_q   <= desc_base[BASE_W*a_slot +: BASE_W];
      b_offset_q <= a_offset;
    end
  end

  // BASE ADDITION, OUTPUT AND SKID REGISTERS
  // l1_req_ready only enables registers. The skid takes the request that B sends in a cycle in which
  // the output register is held, and B waits while the skid is full.
  logic [L1_REQ_W-1:0] b_request;
  logic                out_valid_q;
  logic [L1_REQ_W-1:0] out_data_q;
  logic [L1_REQ_W-1:0] skid_data_q;
  logic                out_free;

  assign b_request = {b_id_q, b_base_q + BASE_W'(b_offset_q)};
  assign out_free  = ~out_valid_q | l1_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q  <= skid_valid_q | b_send;
      skid_valid_q <= 1'b0;
    end else if (b_send) begin
      skid_valid_q <= 1'b1;
    end
  end

  // The skid data register follows B whenever the skid is empty, which keeps it off l1_req_ready.
  always_ff @(posedge clk) begin
    if (out_free && (skid_valid_q || b_send)) begin
      out_data_q <= skid_valid_q ? skid_data_q : b_request;
    end
    if (!skid_valid_q) begin
      skid_data_q <= b_request;
    end
  end

  assign l1_req_valid = out_valid_q;
  assign l1_req_data  = out_data_q;
  assign transfer     = out_valid_q & l1_req_ready;
  assign out_id       = out_data_q[L1_REQ_W-1 -: ID_W];

  // ACTIVITY
  // The request stages hold only waiting entries, so the entry states cover them.
  assign busy = q1_valid_q | q2_valid_q | ~(&entry_free);

endmodule
