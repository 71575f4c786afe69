// Fill write: tag read-modify-write with the victim rule, and the block write.
module tmu_pipe_fill
  import tmu_pipe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             fill_valid,  // a new fill sits in the fill register
  input  logic [18:0]      fill_key,    // {slot, gy, gx}, held until the next fill
  input  logic             fill_taken,  // its tag read goes to the banks now
  input  logic             fill_update, // tag read data holds the fill's set
  input  logic [3:0][27:0] tag_read,    // read data of each tag bank
  input  logic             guard_valid, // the head has a group in the fill's set
  input  logic [12:0]      guard_tag,   // and this is its tag
  output logic             fill_read,
  output logic [5:0]       fill_set,
  output logic [3:0][27:0] fill_entry,  // word to write into each tag bank
  output logic [3:0]       fill_way,    // way to write in each data bank
  output logic             busy
);

  logic [12:0] fill_tag;

  assign fill_set = {fill_key[10:8], fill_key[2:0]};
  assign fill_tag = {fill_key[18:11], fill_key[7:3]};

  // READ REQUEST
  // A walk can hold the banks, so the read waits in the fill register.
  logic waiting_q;

  assign fill_read = fill_valid || waiting_q;
  assign busy      = fill_read || fill_update;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= 1'b0;
    end else begin
      waiting_q <= fill_read && !fill_taken;
    end
  end

  // ROUND ROBIN OF THE SET
  // Taken in the read cycle, so that the write cycle waits on the read data alone.
  logic [63:0] round_robin_q;    // way to replace next, by set
  logic        round_robin;

  always_ff @(posedge clk) begin
    round_robin <= round_robin_q[fill_set];
  end

  // VICTIM, ONE COPY PER BANK
  // The four tag banks hold the same words, so each bank works out the same
  // write from its own read data, next to its own stack.
  logic [3:0] present0;
  logic [3:0] present1;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        valid0;
    logic        valid1;
    logic [12:0] tag0;
    logic [12:0] tag1;
    logic        protect;

    assign valid0 = tag_read[b][WAY_W-1];
    assign tag0   = tag_read[b][WAY_W-2:0];
    assign valid1 = tag_read[b][2*WAY_W-1];
    assign tag1   = tag_read[b][2*WAY_W-2:WAY_W];

    assign present0[b] = valid0 && (tag0 == fill_tag);
    assign present1[b] = valid1 && (tag1 == fill_tag);
    assign protect     = guard_valid && (round_robin ? (valid1 && tag1 == guard_tag) : (valid0 && tag0 == guard_tag));

    // a rewrite in place, else an empty way (way 0 first), else round robin
    assign fill_way[b] = (present0[b] || present1[b]) ? present1[b]
                       : (!valid0 || !valid1)         ? valid0
                       : round_robin ^ protect;

    assign fill_entry[b] = fill_way[b] ? {1'b1, fill_tag, tag_read[b][WAY_W-1:0]}
                                       : {tag_read[b][2*WAY_W-1:WAY_W], 1'b1, fill_tag};
  end

  // ROUND ROBIN UPDATE
  // Left alone by a rewrite in place, otherwise pointed away from the way written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin_q <= '0;
    end else if (fill_update && !present0[0] && !present1[0]) begin
      round_robin_q[fill_set] <= !fill_way[0];
    end
  end

endmodule
