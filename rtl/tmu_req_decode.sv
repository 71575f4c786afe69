// Request port register, op decode, descriptor slots and per-pipe sample packets.
module tmu_req_decode
  import tmu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_enable,       // synchroniser output, low at once in reset

  // SHADER REQUEST PORT
  input  logic                     req_valid,
  output logic                     req_ready,
  input  logic [REQ_W-1:0]         req_data,

  // FLOW CONTROL
  input  logic                     credit_ok,
  input  logic                     cfg_busy,
  output logic                     ready_q,
  output logic                     stage1_beat,
  output logic [PIPES-1:0]         stage1_sample,

  // BEAT LEAVING STAGE 1
  output logic                     beat_push,
  output logic [PIPES-1:0]         beat_mask,

  // CONFIGURATION BEAT
  output logic                     cfg_take,
  output logic [SLOT_W-1:0]        cfg_slot,
  output logic [BASE_W-1:0]        cfg_base,
  output logic [LOG2_W-1:0]        cfg_log2w,
  output logic [LOG2_W-1:0]        cfg_log2h,
  output logic                     cfg_clamp_u,
  output logic                     cfg_clamp_v,

  // DESCRIPTOR WRITE
  input  logic                     desc_write,
  input  logic [SLOT_W-1:0]        desc_write_slot,
  input  logic [BASE_W-1:0]        desc_write_base,
  input  logic [LOG2_W-1:0]        desc_write_log2w,
  input  logic [LOG2_W-1:0]        desc_write_log2h,
  input  logic                     desc_write_clamp_u,
  input  logic                     desc_write_clamp_v,

  // DESCRIPTORS FOR THE MISS SIDE
  output logic [SLOTS*BASE_W-1:0]  desc_base,
  output logic [SLOTS*LOG2_W-1:0]  desc_log2w,
  output logic [SLOTS*LOG2_W-1:0]  desc_log2h,

  // STAGE 2 PACKETS
  output logic [PIPES-1:0]         pkt_valid,
  output logic [PIPES*PKT_W-1:0]   pkt_data
);

  // STAGE 1 REQUEST REGISTER
  logic             stage1_valid_q;
  logic [REQ_W-1:0] stage1_data_q;
  logic             accept;
  logic             advance;
  logic             stage1_cfg;
  logic             move;

  assign req_ready = ready_q & port_enable;
  assign accept    = req_valid & req_ready;
  assign advance   = !cfg_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
    end else if (accept) begin
      stage1_valid_q <= 1'b1;
    end else if (advance) begin
      stage1_valid_q <= 1'b0;
    end
  end

  // Loaded whenever ready is high, to keep req_valid off the 192 enables. A beat in stage 1
  // that cannot move on always has ready low behind it.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      stage1_data_q <= req_data;
    end
  end

  // OP DECODE
  assign stage1_cfg  = stage1_valid_q && (stage1_data_q[REQ_LANE_W-1 -: 2] == 2'(OP_CONFIG));
  assign stage1_beat = stage1_valid_q && !stage1_cfg;
  assign move        = stage1_valid_q && advance;

  always_comb begin
    for (int i = 0; i < PIPES; i++) begin
      stage1_sample[i] = stage1_beat && (stage1_data_q[REQ_LANE_W*i+REQ_LANE_W-1 -: 2] == 2'(OP_SAMPLE));
    end
  end

  assign beat_push = move && !stage1_cfg;
  assign beat_mask = stage1_sample;

  // READY, ONE CYCLE AHEAD
  // credit_ok already counts the beat in stage 1 and the one that the current ready may take.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= credit_ok && !cfg_busy && !stage1_cfg;
    end
  end

  // CONFIGURATION FIELDS
  assign cfg_take    = move && stage1_cfg;
  assign cfg_slot    = stage1_data_q[38:36];
  assign cfg_base    = {stage1_data_q[69:48], stage1_data_q[35:0]};
  assign cfg_log2w   = stage1_data_q[73:70];
  assign cfg_log2h   = stage1_data_q[77:74];
  assign cfg_clamp_u = stage1_data_q[78];
  assign cfg_clamp_v = stage1_data_q[79];

  // DESCRIPTOR SLOTS
  logic [BASE_W-1:0] slot_base    [SLOTS];
  logic [LOG2_W-1:0] slot_log2w   [SLOTS];
  logic [LOG2_W-1:0] slot_log2h   [SLOTS];
  logic              slot_clamp_u [SLOTS];
  logic              slot_clamp_v [SLOTS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        slot_base[s]    <= '0;
        slot_log2w[s]   <= LOG2_W'(3);
        slot_log2h[s]   <= LOG2_W'(3);
        slot_clamp_u[s] <= 1'b0;
        slot_clamp_v[s] <= 1'b0;
      end else if (desc_write && (desc_write_slot == SLOT_W'(s))) begin
        slot_base[s]    <= desc_write_base;
        slot_log2w[s]   <= desc_write_log2w;
        slot_log2h[s]   <= desc_write_log2h;
        slot_clamp_u[s] <= desc_write_clamp_u;
        slot_clamp_v[s] <= desc_write_clamp_v;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      desc_base[BASE_W*s +: BASE_W]   = slot_base[s];
      desc_log2w[LOG2_W*s +: LOG2_W]  = slot_log2w[s];
      desc_log2h[LOG2_W*s +: LOG2_W]  = slot_log2h[s];
    end
  end

  // STAGE 2 PACKETS
  logic [PIPES-1:0]       pkt_valid_q;
  logic [PKT_W-1:0]       pkt_data_q [PIPES];
  logic [PKT_W-1:0]       pkt_next   [PIPES];

  always_comb begin
    for (int i = 0; i < PIPES; i++) begin
      logic [SLOT_W-1:0] slot;
      slot = stage1_data_q[REQ_LANE_W*i+36 +: SLOT_W];
      pkt_next[i] = {stage1_data_q[REQ_LANE_W*i+39 +: TAG_W],
                     stage1_data_q[REQ_LANE_W*i    +: COORD_W],     // u
                     stage1_data_q[REQ_LANE_W*i+18 +: COORD_W],     // v
                     slot,
                     slot_log2w[slot],
                     slot_log2h[slot],
                     slot_clamp_u[slot],
                     slot_clamp_v[slot]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_valid_q <= '0;
    end else begin
      pkt_valid_q <= move ? stage1_sample : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PIPES; i++) begin
      pkt_data_q[i] <= pkt_next[i];
    end
  end

  assign pkt_valid = pkt_valid_q;

  always_comb begin
    for (int i = 0; i < PIPES; i++) begin
      pkt_data[PKT_W*i +: PKT_W] = pkt_data_q[i];
    end
  end

endmodule
