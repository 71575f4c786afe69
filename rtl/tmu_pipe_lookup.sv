// Tag banks, hit and replay decision, probes and miss selection of the pipe.
module tmu_pipe_lookup
  import tmu_pipe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // sample queue
  input  cache_t           push_cache,
  input  logic             head_valid,
  input  logic             next_valid,
  input  logic [9:0]       head_slot,
  input  logic [9:0]       filled,
  input  sideband_t        head_side,
  input  cache_t           head_cache,
  input  cache_t           next_cache,
  input  cache_t           probe_cache,
  output logic             advance,
  output logic [9:0]       probe_slot,

  // fill and walk access to the tag banks
  input  logic             fill_read,
  input  logic [5:0]       fill_set,
  input  logic [18:0]      fill_key,
  input  logic [3:0][27:0] fill_entry,
  input  logic [3:0]       fill_way,
  input  logic             walk_read,
  input  logic             walk_write,
  input  logic [5:0]       walk_set,
  input  logic [3:0][27:0] walk_entry,
  output logic             fill_taken,
  output logic             fill_update,   // read data holds the fill's set, the write goes out now
  output logic             walk_taken,
  output logic             walk_update,   // read data holds the walk's set
  output logic [3:0][27:0] tag_read,
  output logic             guard_valid,   // the head has a group in the fill's set
  output logic [12:0]      guard_tag,

  // data banks
  output logic [3:0]       data_ce,
  output logic [3:0]       data_we,
  output logic [27:0]      data_addr,
  output logic             read_valid,
  output sideband_t        read_sideband,

  // misses
  input  logic             miss_credit,
  output logic             miss_send,
  output logic [18:0]      miss_key,
  output logic             busy
);

  // TAG BANKS
  logic [3:0]  tag_ce;
  logic        tag_we;
  logic [5:0]  tag_addr  [4];
  logic [27:0] tag_wdata [4];
  logic [27:0] tag_rdata [4];

  for (genvar b = 0; b < 4; b++) begin : g_tag
    tmu_sram_tag u_bank (
      .clk   (clk),
      .ce    (tag_ce[b]),
      .we    (tag_we),
      .addr  (tag_addr[b]),
      .wdata (tag_wdata[b]),
      .rdata (tag_rdata[b])
    );
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      tag_read[b] = tag_rdata[b];
    end
  end

  // LOOKUP REGISTER
  // The head's cache view is kept in one of a pair of registers, so that the
  // compare waits on the tag read data alone. Both are reloaded every cycle,
  // one with the head and the other with position 1 (or the sample arriving
  // behind the head), and a hit only flips which one is the head.
  cache_t pair0_q;
  cache_t pair1_q;
  cache_t pair0_d;
  cache_t pair1_d;
  logic   head_in_1_q;
  cache_t lookup_cache;
  cache_t probe_cache_q;
  logic   hit;
  logic   read_first;

  assign pair0_d = head_in_1_q ? (next_valid ? next_cache : push_cache) : (head_valid ? head_cache : push_cache);
  assign pair1_d = head_in_1_q ? (head_valid ? head_cache : push_cache) : (next_valid ? next_cache : push_cache);

  always_ff @(posedge clk) begin
    pair0_q <= pair0_d;
    pair1_q <= pair1_d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_in_1_q <= 1'b0;
    end else begin
      head_in_1_q <= head_in_1_q ^ hit;
    end
  end

  assign lookup_cache = head_in_1_q ? pair1_q : pair0_q;

  // FILL GUARD
  // The fill's write protects the head's group in the fill's set. It is
  // found in the fill's read cycle for both registers of the pair, from what
  // they load, and the pair select picks one in the write cycle.
  logic [1:0]  guard_here_q;
  logic [12:0] guard_tag_q [2];

  for (genvar r = 0; r < 2; r++) begin : g_guard
    cache_t      loaded;
    logic [3:0]  here;
    logic [12:0] tag [4];

    assign loaded = (r == 0) ? pair0_d : pair1_d;

    // distinct groups in the order n00, n10, n01, n11
    assign here[0] = ({loaded.gy_odd[2:0],  loaded.gx_odd[2:0]}  == fill_set);
    assign here[1] = ({loaded.gy_odd[2:0],  loaded.gx_even[2:0]} == fill_set) && !loaded.one_x;
    assign here[2] = ({loaded.gy_even[2:0], loaded.gx_odd[2:0]}  == fill_set) && !loaded.one_y;
    assign here[3] = ({loaded.gy_even[2:0], loaded.gx_even[2:0]} == fill_set) && !loaded.one_x && !loaded.one_y;
    assign tag[0]  = {loaded.slot, loaded.gy_odd[7:3],  loaded.gx_odd[7:3]};
    assign tag[1]  = {loaded.slot, loaded.gy_odd[7:3],  loaded.gx_even[7:3]};
    assign tag[2]  = {loaded.slot, loaded.gy_even[7:3], loaded.gx_odd[7:3]};
    assign tag[3]  = {loaded.slot, loaded.gy_even[7:3], loaded.gx_even[7:3]};

    always_ff @(posedge clk) begin
      guard_here_q[r] <= |here;
      if (here[0]) begin
        guard_tag_q[r] <= tag[0];
      end else if (here[1]) begin
        guard_tag_q[r] <= tag[1];
      end else if (here[2]) begin
        guard_tag_q[r] <= tag[2];
      end else begin
        guard_tag_q[r] <= tag[3];
      end
    end
  end

  assign guard_valid = head_valid && guard_here_q[head_in_1_q];
  assign guard_tag   = guard_tag_q[head_in_1_q];

  always_ff @(posedge clk) begin
    probe_cache_q <= read_first ? next_cache : probe_cache;
  end

  // GROUPS OF THE HEAD AND THE PROBED SAMPLE
  logic [3:0][18:0] head_keys;
  logic [3:0][5:0]  head_sets;
  logic [3:0][12:0] head_tags;
  logic [3:0]       head_distinct;
  logic [3:0][12:0] probe_tags;
  logic [3:0][18:0] probe_keys;
  logic [3:0]       probe_distinct;
  logic [3:0][5:0]  next_sets;
  logic [3:0][5:0]  probe_sets;

  tmu_pipe_bank_map u_head_map (
    .cache     (lookup_cache),
    .bank_tag  (head_tags),
    .group_key (head_keys),
    .distinct  (head_distinct)
  );

  tmu_pipe_bank_map u_probe_map (
    .cache     (probe_cache_q),
    .bank_tag  (probe_tags),
    .group_key (probe_keys),
    .distinct  (probe_distinct)
  );

  assign head_sets[0]  = {lookup_cache.gy_even[2:0], lookup_cache.gx_even[2:0]};
  assign head_sets[1]  = {lookup_cache.gy_odd[2:0],  lookup_cache.gx_even[2:0]};
  assign head_sets[2]  = {lookup_cache.gy_even[2:0], lookup_cache.gx_odd[2:0]};
  assign head_sets[3]  = {lookup_cache.gy_odd[2:0],  lookup_cache.gx_odd[2:0]};
  assign next_sets[0]  = {next_cache.gy_even[2:0],  next_cache.gx_even[2:0]};
  assign next_sets[1]  = {next_cache.gy_odd[2:0],   next_cache.gx_even[2:0]};
  assign next_sets[2]  = {next_cache.gy_even[2:0],  next_cache.gx_odd[2:0]};
  assign next_sets[3]  = {next_cache.gy_odd[2:0],   next_cache.gx_odd[2:0]};
  assign probe_sets[0] = {probe_cache.gy_even[2:0], probe_cache.gx_even[2:0]};
  assign probe_sets[1] = {probe_cache.gy_odd[2:0],  probe_cache.gx_even[2:0]};
  assign probe_sets[2] = {probe_cache.gy_even[2:0], probe_cache.gx_odd[2:0]};
  assign probe_sets[3] = {probe_cache.gy_odd[2:0],  probe_cache.gx_odd[2:0]};

  // COMPARE SOURCE
  // What the banks read in the last cycle: the head, a probe, a fill's set or
  // a walk's set.
  logic head_look_q;
  logic probe_look_q;
  logic fill_look_q;
  logic walk_look_q;

  assign fill_update = fill_look_q;
  assign walk_update = walk_look_q;

  // COMPARE
  // The head and the probe have their own comparators on registered tags, so
  // the hit waits on the tag read data alone.
  logic [3:0] match0;
  logic [3:0] match1;
  logic [3:0] bank_hit;
  logic [3:0] probe_hit;
  logic [3:0] group_hit;
  logic [3:0] probe_group_hit;

  for (genvar b = 0; b < 4; b++) begin : g_compare
    logic        valid0;
    logic        valid1;
    logic [12:0] tag0;
    logic [12:0] tag1;

    assign valid0 = tag_rdata[b][WAY_W-1];
    assign tag0   = tag_rdata[b][WAY_W-2:0];
    assign valid1 = tag_rdata[b][2*WAY_W-1];
    assign tag1   = tag_rdata[b][2*WAY_W-2:WAY_W];

    assign match0[b]    = valid0 && (tag0 == head_tags[b]);
    assign match1[b]    = valid1 && (tag1 == head_tags[b]);
    assign bank_hit[b]  = match0[b] || match1[b];
    assign probe_hit[b] = (valid0 && tag0 == probe_tags[b]) || (valid1 && tag1 == probe_tags[b]);
  end

  // groups n00, n10, n01, n11 are read on banks 3, 1, 2, 0
  assign group_hit       = {bank_hit[0], bank_hit[2], bank_hit[1], bank_hit[3]};
  assign probe_group_hit = {probe_hit[0], probe_hit[2], probe_hit[1], probe_hit[3]};
  assign hit             = head_look_q && (&bank_hit);
  assign advance         = hit;

  // BANK ARBITRATION
  // The fill write follows its read, walks come next, then a fill read.
  logic       walk_request;
  logic       force_op;
  logic [5:0] force_set;

  assign walk_request = walk_read || walk_write;
  assign walk_taken   = !fill_look_q && walk_request;
  assign fill_taken   = !fill_look_q && !walk_request && fill_read;
  assign force_op     = fill_look_q || walk_request || fill_read;
  assign force_set    = walk_taken ? walk_set : fill_set;

  assign tag_we = fill_look_q || (walk_taken && walk_write);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      tag_wdata[b] = fill_look_q ? fill_entry[b] : walk_entry[b];
    end
  end

  // NEXT LOOKUP READ
  // The read never waits for the compare. After a head's first compare,
  // position 1 is read whether the head hits (that sample becomes the head)
  // or misses (it is the first probe). A replay compare reads the head again.
  // If the replay hits, that read is dropped and the new head reads in the
  // next free cycle, which costs one cycle at the end of a miss but keeps the
  // hit out of the tag bank address.
  logic       head_fresh_q;     // the head has not had its first read
  logic       probed_q;         // the head has started its probes
  logic       probe_due_q;
  logic [2:0] probe_position_q;
  logic       first_compare;
  logic       read_fresh;
  logic       read_probe;
  logic [9:0] next_slot;

  assign next_slot     = {head_slot[8:0], head_slot[9]};
  assign first_compare = head_look_q && !probed_q;
  assign read_fresh    = head_valid && head_fresh_q;
  assign read_first    = first_compare && next_valid;
  assign read_probe    = !head_look_q && !read_fresh && probe_due_q && |(filled & probe_slot);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (force_op) begin
        tag_addr[b] = force_set;
      end else if (read_first) begin
        tag_addr[b] = next_sets[b];
      end else if (read_probe) begin
        tag_addr[b] = probe_sets[b];
      end else begin
        tag_addr[b] = head_sets[b];
      end
    end
  end

  // The banks are enabled whenever a head is present. A read that nothing
  // compares is harmless.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      tag_ce[b] = force_op || head_valid;
    end
  end

  // COMPARE SOURCE OF THE NEXT CYCLE
  logic head_look_d;
  logic probe_look_d;

  always_comb begin
    head_look_d  = 1'b0;
    probe_look_d = 1'b0;
    if (!force_op) begin
      if (read_first) begin
        head_look_d  = hit;
        probe_look_d = !hit;
      end else if (head_look_q) begin
        head_look_d  = !hit;
      end else if (read_probe) begin
        probe_look_d = 1'b1;
      end else begin
        head_look_d  = head_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_look_q  <= 1'b0;
      probe_look_q <= 1'b0;
      fill_look_q  <= 1'b0;
      walk_look_q  <= 1'b0;
    end else begin
      head_look_q  <= head_look_d;
      probe_look_q <= probe_look_d;
      fill_look_q  <= fill_taken;
      walk_look_q  <= walk_taken && walk_read;
    end
  end

  // HEAD AND PROBE PROGRESS
  // A hit clears the probe flags. The probe pointer may move on a hit as
  // well, since the next first miss sets it again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_fresh_q <= 1'b1;
      probed_q     <= 1'b0;
      probe_due_q  <= 1'b0;
    end else if (hit) begin
      head_fresh_q <= !(read_first && !force_op);
      probed_q     <= 1'b0;
      probe_due_q  <= 1'b0;
    end else begin
      if (!head_valid) begin
        head_fresh_q <= 1'b1;
      end else if (head_look_d) begin
        head_fresh_q <= 1'b0;
      end

      if (first_compare) begin
        probed_q    <= 1'b1;
        probe_due_q <= next_valid;
      end else if (probe_due_q && !force_op && !head_look_q && !read_fresh) begin
        if (!read_probe || probe_position_q == 3'd7) begin
          probe_due_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_position_q <= 3'd1;
      probe_slot       <= 10'd2;
    end else if (first_compare) begin
      probe_position_q <= 3'd1;
      probe_slot       <= next_slot;
      if (read_first && !force_op) begin
        probe_position_q <= 3'd2;
        probe_slot       <= {next_slot[8:0], next_slot[9]};
      end
    end else if (probe_due_q && !force_op && !head_look_q && !read_fresh) begin
      probe_position_q <= probe_position_q + 3'd1;
      probe_slot       <= {probe_slot[8:0], probe_slot[9]};
    end
  end

  // DATA BANKS
  // A compare of the head and a fill write never fall in the same cycle.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      data_ce[b]          = head_look_q || fill_look_q;
      data_we[b]          = fill_look_q;
      data_addr[7*b +: 7] = fill_look_q ? {fill_way[b], fill_set} : {match1[b], head_sets[b]};
    end
  end

  assign read_valid    = hit;
  assign read_sideband = head_side;

  // HEAD MISSES
  // No miss for the key being written goes out in its write cycle, and that
  // group's flags clear, so the top's drop window sees every stale miss.
  logic [2:0] credits_q;
  logic       credit;
  logic [3:0] head_missing_q;
  logic [3:0] head_sent_q;
  logic [3:0] written;
  logic [3:0] head_pending;
  logic [3:0] head_pick;
  logic       head_send;

  assign credit = (credits_q != 3'd0);

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      written[g] = fill_look_q && (head_keys[g] == fill_key);
    end
  end

  assign head_pending = head_missing_q & ~head_sent_q & ~written;
  assign head_pick    = head_pending & ~(head_pending - 4'd1);
  assign head_send    = (head_pending != 4'd0) && credit;

  always_ff @(posedge clk) begin
    if (!rst_n || hit) begin
      head_missing_q <= 4'd0;
      head_sent_q    <= 4'd0;
    end else begin
      if (head_look_q) begin
        head_missing_q <= ~group_hit & head_distinct & ~written;
      end else begin
        head_missing_q <= head_missing_q & ~written;
      end
      head_sent_q <= (head_sent_q | (head_send ? head_pick : 4'd0)) & ~written;
    end
  end

  // PROBE HINTS
  // The first missing group of a probed sample goes out in the next cycle if
  // the head sends nothing and a credit is left, and is dropped otherwise.
  logic [3:0]  probe_missing;
  logic [3:0]  probe_pick;
  logic        hint_q;
  logic [18:0] hint_key_q;
  logic        hint_send;

  assign probe_missing = ~probe_group_hit & probe_distinct;
  assign probe_pick    = probe_missing & ~(probe_missing - 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint_q <= 1'b0;
    end else begin
      hint_q <= probe_look_q && (probe_missing != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    hint_key_q <= '0;
    for (int g = 0; g < 4; g++) begin
      if (probe_pick[g]) begin
        hint_key_q <= probe_keys[g];
      end
    end
  end

  assign hint_send = hint_q && !head_send && credit && !(fill_look_q && hint_key_q == fill_key);

  // MISS PORT
  assign miss_send = head_send || hint_send;

  always_comb begin
    miss_key = hint_key_q;
    for (int g = 0; g < 4; g++) begin
      if (head_pick[g]) begin
        miss_key = head_keys[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 3'd4;
    end else begin
      credits_q <= credits_q + {2'd0, miss_credit} - {2'd0, miss_send};
    end
  end

  assign busy = head_valid || head_look_q || probe_look_q || fill_look_q || walk_look_q || hint_q;

endmodule
