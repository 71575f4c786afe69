// Top level of the TMU: request and result paths, miss unit and the four pipe partitions.
module tmu
  import tmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // SHADER REQUEST
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [REQ_W-1:0]      req_data,

  // SHADER RESULT
  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [RES_W-1:0]      res_data,

  // L1 REQUEST AND FILL
  output logic                  l1_req_valid,
  input  logic                  l1_req_ready,
  output logic [L1_REQ_W-1:0]   l1_req_data,
  input  logic                  fill_valid,
  input  logic [FILL_ID_W-1:0]  fill_id,
  input  logic [FILL_W-1:0]     fill_data,

  // PASS-THROUGH BUS
  input  logic [PT_W-1:0]       pt_in,
  output logic [PT_W-1:0]       pt_out,

  // SCAN
  input  logic                  scan_en,
  input  logic [SCAN_W-1:0]     scan_in,
  output logic [SCAN_W-1:0]     scan_out
);

  // RESET
  logic rst_sync_n;
  logic rst_q;

  tmu_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (rst_sync_n)
  );

  // One register drives the units and the partitions, whose rst_n goes into a register again.
  // The partitions thus enter and leave reset one edge after the top's units, and their
  // outputs from the last cycle before it are sampled while the units are still in reset.
  always_ff @(posedge clk) begin
    rst_q <= rst_sync_n;
  end

  // PASS-THROUGH
  tmu_passthrough u_passthrough (
    .clk    (clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // REQUEST DECODE
  logic                     input_credit_ok;
  logic                     beat_credit_ok;
  logic                     cfg_busy;
  logic                     ready_q;
  logic                     stage1_beat;
  logic [PIPES-1:0]         stage1_sample;
  logic                     beat_push;
  logic [PIPES-1:0]         beat_mask;
  logic                     cfg_take;
  logic [SLOT_W-1:0]        cfg_slot;
  logic [BASE_W-1:0]        cfg_base;
  logic [LOG2_W-1:0]        cfg_log2w;
  logic [LOG2_W-1:0]        cfg_log2h;
  logic                     cfg_clamp_u;
  logic                     cfg_clamp_v;
  logic                     desc_write;
  logic [SLOT_W-1:0]        desc_write_slot;
  logic [BASE_W-1:0]        desc_write_base;
  logic [LOG2_W-1:0]        desc_write_log2w;
  logic [LOG2_W-1:0]        desc_write_log2h;
  logic                     desc_write_clamp_u;
  logic                     desc_write_clamp_v;
  logic [SLOTS*BASE_W-1:0]  desc_base;
  logic [SLOTS*LOG2_W-1:0]  desc_log2w;
  logic [SLOTS*LOG2_W-1:0]  desc_log2h;
  logic [PIPES-1:0]         pkt_valid;
  logic [PIPES*PKT_W-1:0]   pkt_data;

  tmu_req_decode u_req_decode (
    .clk                (clk),
    .rst_n              (rst_q),
    .port_enable        (rst_sync_n),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_data           (req_data),
    .credit_ok          (input_credit_ok & beat_credit_ok),
    .cfg_busy           (cfg_busy),
    .ready_q            (ready_q),
    .stage1_beat        (stage1_beat),
    .stage1_sample      (stage1_sample),
    .beat_push          (beat_push),
    .beat_mask          (beat_mask),
    .cfg_take           (cfg_take),
    .cfg_slot           (cfg_slot),
    .cfg_base           (cfg_base),
    .cfg_log2w          (cfg_log2w),
    .cfg_log2h          (cfg_log2h),
    .cfg_clamp_u        (cfg_clamp_u),
    .cfg_clamp_v        (cfg_clamp_v),
    .desc_write         (desc_write),
    .desc_write_slot    (desc_write_slot),
    .desc_write_base    (desc_write_base),
    .desc_write_log2w   (desc_write_log2w),
    .desc_write_log2h   (desc_write_log2h),
    .desc_write_clamp_u (desc_write_clamp_u),
    .desc_write_clamp_v (desc_write_clamp_v),
    .desc_base          (desc_base),
    .desc_log2w         (desc_log2w),
    .desc_log2h         (desc_log2h),
    .pkt_valid          (pkt_valid),
    .pkt_data           (pkt_data)
  );

  // DISTRIBUTION
  logic [PIPES-1:0]       pipe_req_valid;
  logic [PIPES*PKT_W-1:0] pipe_req_data;
  logic [PIPES-1:0]       pipe_req_pop;

  tmu_distribute u_distribute (
    .clk             (clk),
    .rst_n           (rst_q),
    .pkt_valid       (pkt_valid),
    .pkt_data        (pkt_data),
    .beat_push       (beat_push),
    .beat_mask       (beat_mask),
    .stage1_sample   (stage1_sample),
    .ready_q         (ready_q),
    .input_credit_ok (input_credit_ok),
    .pipe_req_valid  (pipe_req_valid),
    .pipe_req_data   (pipe_req_data),
    .pipe_req_pop    (pipe_req_pop)
  );

  // CONFIGURATION
  logic [PIPES-1:0]        pipe_idle;
  logic                    miss_busy;
  logic [PIPES-1:0]        pipe_cfg_valid;
  logic [PIPES*SLOT_W-1:0] pipe_cfg_slot;

  tmu_config_ctrl u_config_ctrl (
    .clk                (clk),
    .rst_n              (rst_q),
    .cfg_take           (cfg_take),
    .cfg_slot           (cfg_slot),
    .cfg_base           (cfg_base),
    .cfg_log2w          (cfg_log2w),
    .cfg_log2h          (cfg_log2h),
    .cfg_clamp_u        (cfg_clamp_u),
    .cfg_clamp_v        (cfg_clamp_v),
    .cfg_busy           (cfg_busy),
    .front_active       ((|pkt_valid) | (|pipe_req_valid)),
    .pipe_idle          (pipe_idle),
    .miss_busy          (miss_busy),
    .desc_write         (desc_write),
    .desc_write_slot    (desc_write_slot),
    .desc_write_base    (desc_write_base),
    .desc_write_log2w   (desc_write_log2w),
    .desc_write_log2h   (desc_write_log2h),
    .desc_write_clamp_u (desc_write_clamp_u),
    .desc_write_clamp_v (desc_write_clamp_v),
    .pipe_cfg_valid     (pipe_cfg_valid),
    .pipe_cfg_slot      (pipe_cfg_slot)
  );

  // RESULT FIFOS
  logic [PIPES-1:0]            pipe_res_valid;
  logic [PIPES*PIPE_RES_W-1:0] pipe_res_data;
  logic [PIPES-1:0]            head_valid;
  logic [PIPES*PIPE_RES_W-1:0] head_data;
  logic [PIPES-1:0]            head_pop;

  for (genvar p = 0; p < PIPES; p++) begin : g_result
    tmu_result_fifo u_result_fifo (
      .clk        (clk),
      .rst_n      (rst_q),
      .scan_en    (scan_en),
      .in_valid   (pipe_res_valid[p]),
      .in_data    (pipe_res_data[PIPE_RES_W*p +: PIPE_RES_W]),
      .head_valid (head_valid[p]),
      .head_data  (head_data[PIPE_RES_W*p +: PIPE_RES_W]),
      .pop        (head_pop[p])
    );
  end

  // RESULT ASSEMBLY
  tmu_result_assembly u_result_assembly (
    .clk            (clk),
    .rst_n          (rst_q),
    .port_enable    (rst_sync_n),
    .beat_push      (beat_push),
    .beat_mask      (beat_mask),
    .stage1_beat    (stage1_beat),
    .ready_q        (ready_q),
    .beat_credit_ok (beat_credit_ok),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .pop            (head_pop),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data)
  );

  // MISS UNIT
  // The L1 handshake and the fill port are cut by the synchroniser output, so that neither port
  // transfers in the cycles between the assertion of rst_n and the arrival of the internal reset.
  logic [PIPES-1:0]         pipe_miss_valid;
  logic [PIPES*KEY_W-1:0]   pipe_miss_key;
  logic [PIPES-1:0]         pipe_miss_credit;
  logic [PIPES-1:0]         pipe_fill_valid;
  logic [KEY_W-1:0]         pipe_fill_key;
  logic [FILL_W-1:0]        pipe_fill_data;
  logic                     miss_l1_req_valid;

  assign l1_req_valid = miss_l1_req_valid & rst_sync_n;

  tmu_miss_unit u_miss_unit (
    .clk              (clk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .pipe_miss_valid  (pipe_miss_valid),
    .pipe_miss_key    (pipe_miss_key),
    .pipe_miss_credit (pipe_miss_credit),
    .pipe_fill_valid  (pipe_fill_valid),
    .pipe_fill_key    (pipe_fill_key),
    .pipe_fill_data   (pipe_fill_data),
    .desc_base        (desc_base),
    .desc_log2w       (desc_log2w),
    .desc_log2h       (desc_log2h),
    .l1_req_valid     (miss_l1_req_valid),
    .l1_req_ready     (l1_req_ready & rst_sync_n),
    .l1_req_data      (l1_req_data),
    .fill_valid       (fill_valid & rst_sync_n),
    .fill_id          (fill_id),
    .fill_data        (fill_data),
    .busy             (miss_busy)
  );

  // PARTITIONS
  logic [PIPES*PIPE_SCAN_W-1:0] pipe_scan_out;

  tmu_pipe u_pipe0 (
    .clk         (clk),
    .rst_n       (rst_q),
    .req_valid   (pipe_req_valid[0]),
    .req_data    (pipe_req_data[PKT_W*0 +: PKT_W]),
    .req_pop     (pipe_req_pop[0]),
    .res_valid   (pipe_res_valid[0]),
    .res_data    (pipe_res_data[PIPE_RES_W*0 +: PIPE_RES_W]),
    .miss_valid  (pipe_miss_valid[0]),
    .miss_key    (pipe_miss_key[KEY_W*0 +: KEY_W]),
    .miss_credit (pipe_miss_credit[0]),
    .fill_valid  (pipe_fill_valid[0]),
    .fill_key    (pipe_fill_key),
    .fill_data   (pipe_fill_data),
    .cfg_valid   (pipe_cfg_valid[0]),
    .cfg_slot    (pipe_cfg_slot[SLOT_W*0 +: SLOT_W]),
    .idle        (pipe_idle[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[PIPE_SCAN_W*0 +: PIPE_SCAN_W]),
    .scan_out    (pipe_scan_out[PIPE_SCAN_W*0 +: PIPE_SCAN_W])
  );

  tmu_pipe u_pipe1 (
    .clk         (clk),
    .rst_n       (rst_q),
    .req_valid   (pipe_req_valid[1]),
    .req_data    (pipe_req_data[PKT_W*1 +: PKT_W]),
    .req_pop     (pipe_req_pop[1]),
    .res_valid   (pipe_res_valid[1]),
    .res_data    (pipe_res_data[PIPE_RES_W*1 +: PIPE_RES_W]),
    .miss_valid  (pipe_miss_valid[1]),
    .miss_key    (pipe_miss_key[KEY_W*1 +: KEY_W]),
    .miss_credit (pipe_miss_credit[1]),
    .fill_valid  (pipe_fill_valid[1]),
    .fill_key    (pipe_fill_key),
    .fill_data   (pipe_fill_data),
    .cfg_valid   (pipe_cfg_valid[1]),
    .cfg_slot    (pipe_cfg_slot[SLOT_W*1 +: SLOT_W]),
    .idle        (pipe_idle[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[PIPE_SCAN_W*1 +: PIPE_SCAN_W]),
    .scan_out    (pipe_scan_out[PIPE_SCAN_W*1 +: PIPE_SCAN_W])
  );

  tmu_pipe u_pipe2 (
    .clk         (clk),
    .rst_n       (rst_q),
    .req_valid   (pipe_req_valid[2]),
    .req_data    (pipe_req_data[PKT_W*2 +: PKT_W]),
    .req_pop     (pipe_req_pop[2]),
    .res_valid   (pipe_res_valid[2]),
    .res_data    (pipe_res_data[PIPE_RES_W*2 +: PIPE_RES_W]),
    .miss_valid  (pipe_miss_valid[2]),
    .miss_key    (pipe_miss_key[KEY_W*2 +: KEY_W]),
    .miss_credit (pipe_miss_credit[2]),
    .fill_valid  (pipe_fill_valid[2]),
    .fill_key    (pipe_fill_key),
    .fill_data   (pipe_fill_data),
    .cfg_valid   (pipe_cfg_valid[2]),
    .cfg_slot    (pipe_cfg_slot[SLOT_W*2 +: SLOT_W]),
    .idle        (pipe_idle[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[PIPE_SCAN_W*2 +: PIPE_SCAN_W]),
    .scan_out    (pipe_scan_out[PIPE_SCAN_W*2 +: PIPE_SCAN_W])
  );

  tmu_pipe u_pipe3 (
    .clk         (clk),
    .rst_n       (rst_q),
    .req_valid   (pipe_req_valid[3]),
    .req_data    (pipe_req_data[PKT_W*3 +: PKT_W]),
    .req_pop     (pipe_req_pop[3]),
    .res_valid   (pipe_res_valid[3]),
    .res_data    (pipe_res_data[PIPE_RES_W*3 +: PIPE_RES_W]),
    .miss_valid  (pipe_miss_valid[3]),
    .miss_key    (pipe_miss_key[KEY_W*3 +: KEY_W]),
    .miss_credit (pipe_miss_credit[3]),
    .fill_valid  (pipe_fill_valid[3]),
    .fill_key    (pipe_fill_key),
    .fill_data   (pipe_fill_data),
    .cfg_valid   (pipe_cfg_valid[3]),
    .cfg_slot    (pipe_cfg_slot[SLOT_W*3 +: SLOT_W]),
    .idle        (pipe_idle[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[PIPE_SCAN_W*3 +: PIPE_SCAN_W]),
    .scan_out    (pipe_scan_out[PIPE_SCAN_W*3 +: PIPE_SCAN_W])
  );

  // SCAN
  // The top's own chains are stitched after placement, so their outputs are tied off here
  assign scan_out = {{TOP_SCAN_W{1'b0}}, pipe_scan_out};

endmodule
