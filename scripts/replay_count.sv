// Counts the tag and data bank accesses of one partition's lookup by their cause.
module replay_count (
  input logic       clk,
  input logic       gclk,
  input logic [3:0] tag_ce,
  input logic       tag_we,
  input logic       force_op,
  input logic       fill_taken,
  input logic       walk_taken,
  input logic       head_valid,
  input logic       head_fresh_q,
  input logic       read_first,
  input logic       read_probe,
  input logic       head_look_q,
  input logic       probed_q,
  input logic       hit,
  input logic [3:0] bank_hit,
  input logic [3:0] data_ce,
  input logic [3:0] data_we
);

  longint cycles = 0;
  longint gated_cycles = 0;
  longint tag_reads = 0;          // bank reads, four a cycle
  longint tag_writes = 0;
  longint tag_fill_reads = 0;
  longint tag_walk_reads = 0;
  longint tag_first_reads = 0;
  longint tag_fresh_reads = 0;
  longint tag_probe_reads = 0;
  longint tag_replay_reads = 0;
  longint tag_replay_dropped = 0; // made after the replay that hit, compared by nothing
  longint tag_other_reads = 0;    // after a first compare that hit with position 1 empty
  longint data_reads = 0;
  longint data_writes = 0;
  longint data_first_reads = 0;
  longint data_replay_reads = 0;
  longint data_replay_hit_reads = 0;
  longint data_first_unmatched = 0;
  longint data_replay_unmatched = 0;
  longint replay_compares = 0;
  longint replay_hits = 0;

  logic lookup_read;
  logic replay_read;
  int   tag_banks;
  int   data_banks;
  int   unmatched;

  // A replay read is the head's own sets read again once a compare of the
  // head has missed.
  assign lookup_read = head_valid && !force_op;
  assign replay_read = lookup_read && !read_first && !read_probe && !head_fresh_q &&
                       (probed_q || (head_look_q && !hit));
  assign tag_banks   = $countones(tag_ce);
  assign data_banks  = $countones(data_ce & ~data_we);
  assign unmatched   = $countones(data_ce & ~data_we & ~bank_hit);

  // CLOCK
  // The banks run on the pipe's gated clock, but power is averaged over every
  // cycle of the run, so both clocks are counted.
  always @(posedge clk) begin
    cycles <= cycles + 1;
  end

  // TAG BANKS
  always @(posedge gclk) begin
    gated_cycles <= gated_cycles + 1;
    if (tag_we) begin
      tag_writes <= tag_writes + tag_banks;
    end else if (tag_ce != 4'd0) begin
      tag_reads <= tag_reads + tag_banks;
      if (force_op && fill_taken) begin
        tag_fill_reads <= tag_fill_reads + tag_banks;
      end else if (force_op && walk_taken) begin
        tag_walk_reads <= tag_walk_reads + tag_banks;
      end else if (lookup_read && read_first) begin
        tag_first_reads <= tag_first_reads + tag_banks;
      end else if (lookup_read && read_probe) begin
        tag_probe_reads <= tag_probe_reads + tag_banks;
      end else if (lookup_read && head_fresh_q) begin
        tag_fresh_reads <= tag_fresh_reads + tag_banks;
      end else if (replay_read) begin
        tag_replay_reads <= tag_replay_reads + tag_banks;
        if (head_look_q && hit) begin
          tag_replay_dropped <= tag_replay_dropped + tag_banks;
        end
      end else begin
        tag_other_reads <= tag_other_reads + tag_banks;
      end
    end
  end

  // DATA BANKS
  // A compare of the head reads all four data banks. The compare is a replay
  // once the head has had its first compare.
  always @(posedge gclk) begin
    data_writes <= data_writes + $countones(data_ce & data_we);
    data_reads  <= data_reads + data_banks;
    if (head_look_q && data_banks != 0) begin
      if (probed_q) begin
        replay_compares       <= replay_compares + 1;
        replay_hits           <= replay_hits + (hit ? 1 : 0);
        data_replay_reads     <= data_replay_reads + data_banks;
        data_replay_hit_reads <= data_replay_hit_reads + (hit ? data_banks : 0);
        data_replay_unmatched <= data_replay_unmatched + unmatched;
      end else begin
        data_first_reads     <= data_first_reads + data_banks;
        data_first_unmatched <= data_first_unmatched + unmatched;
      end
    end
  end

  // REPORT
  final begin
    $write("REPLAY_COUNT %m cycles=%0d gated_cycles=%0d", cycles, gated_cycles);
    $write(" tag_reads=%0d tag_writes=%0d", tag_reads, tag_writes);
    $write(" tag_fill_reads=%0d tag_walk_reads=%0d", tag_fill_reads, tag_walk_reads);
    $write(" tag_first_reads=%0d tag_fresh_reads=%0d", tag_first_reads, tag_fresh_reads);
    $write(" tag_probe_reads=%0d tag_replay_reads=%0d", tag_probe_reads, tag_replay_reads);
    $write(" tag_replay_dropped=%0d tag_other_reads=%0d", tag_replay_dropped, tag_other_reads);
    $write(" data_reads=%0d data_writes=%0d", data_reads, data_writes);
    $write(" data_first_reads=%0d data_replay_reads=%0d", data_first_reads, data_replay_reads);
    $write(" data_replay_hit_reads=%0d", data_replay_hit_reads);
    $write(" data_first_unmatched=%0d data_replay_unmatched=%0d", data_first_unmatched, data_replay_unmatched);
    $display(" replay_compares=%0d replay_hits=%0d", replay_compares, replay_hits);
  end

endmodule

bind tmu_pipe replay_count u_replay_count (
  .clk          (clk),
  .gclk         (gclk),
  .tag_ce       (u_lookup.tag_ce),
  .tag_we       (u_lookup.tag_we),
  .force_op     (u_lookup.force_op),
  .fill_taken   (u_lookup.fill_taken),
  .walk_taken   (u_lookup.walk_taken),
  .head_valid   (u_lookup.head_valid),
  .head_fresh_q (u_lookup.head_fresh_q),
  .read_first   (u_lookup.read_first),
  .read_probe   (u_lookup.read_probe),
  .head_look_q  (u_lookup.head_look_q),
  .probed_q     (u_lookup.probed_q),
  .hit          (u_lookup.hit),
  .bank_hit     (u_lookup.bank_hit),
  .data_ce      (u_lookup.data_ce),
  .data_we      (u_lookup.data_we)
);
