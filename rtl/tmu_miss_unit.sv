// Miss unit of the top: miss arbitration, miss queue, L1 requests, fill staging and drain.
module tmu_miss_unit
  import tmu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // PARTITION MISS PORTS
  input  logic [PIPES-1:0]         pipe_miss_valid,
  input  logic [PIPES*KEY_W-1:0]   pipe_miss_key,
  output logic [PIPES-1:0]         pipe_miss_credit,

  // PARTITION FILL PORTS
  output logic [PIPES-1:0]         pipe_fill_valid,
  output logic [KEY_W-1:0]         pipe_fill_key,
  output logic [FILL_W-1:0]        pipe_fill_data,

  // DESCRIPTOR SLOTS
  input  logic [SLOTS*BASE_W-1:0]  desc_base,
  input  logic [SLOTS*LOG2_W-1:0]  desc_log2w,
  input  logic [SLOTS*LOG2_W-1:0]  desc_log2h,

  // L1 REQUEST AND FILL PORTS
  output logic                     l1_req_valid,
  input  logic                     l1_req_ready,
  output logic [L1_REQ_W-1:0]      l1_req_data,
  input  logic                     fill_valid,
  input  logic [FILL_ID_W-1:0]     fill_id,
  input  logic [FILL_W-1:0]        fill_data,

  // CONFIGURATION SEQUENCING
  output logic                     busy
);

  // ARBITER
  logic                     grant_ready;
  logic                     grant_valid;
  logic [KEY_W-1:0]         grant_key;
  logic [$clog2(PIPES)-1:0] grant_pipe;
  logic                     grant_drop;
  logic                     arbiter_busy;
  logic                     fill_recent;

  tmu_miss_arbiter u_arbiter (
    .clk              (clk),
    .rst_n            (rst_n),
    .pipe_miss_valid  (pipe_miss_valid),
    .pipe_miss_key    (pipe_miss_key),
    .pipe_miss_credit (pipe_miss_credit),
    .pipe_fill_valid  (pipe_fill_valid),
    .pipe_fill_key    (pipe_fill_key),
    .grant_ready      (grant_ready),
    .grant_valid      (grant_valid),
    .grant_key        (grant_key),
    .grant_pipe       (grant_pipe),
    .grant_drop       (grant_drop),
    .busy             (arbiter_busy),
    .fill_recent      (fill_recent)
  );

  // MISS QUEUE
  logic [MISS_ENTRIES-1:0]  entry_issued;
  logic                     transfer_valid;
  logic [FILL_ID_W-1:0]     transfer_id;
  logic                     arrive_valid;
  logic [FILL_ID_W-1:0]     arrive_id;
  logic                     drain_valid;
  logic [FILL_ID_W-1:0]     drain_id;
  logic [PIPES-1:0]         drain_mask;
  logic [KEY_W-1:0]         drain_key;
  logic                     queue_busy;

  tmu_miss_queue u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .grant_ready     (grant_ready),
    .grant_valid     (grant_valid),
    .grant_key       (grant_key),
    .grant_pipe      (grant_pipe),
    .grant_drop      (grant_drop),
    .pipe_fill_valid (pipe_fill_valid),
    .pipe_fill_key   (pipe_fill_key),
    .desc_base       (desc_base),
    .desc_log2w      (desc_log2w),
    .desc_log2h      (desc_log2h),
    .l1_req_valid    (l1_req_valid),
    .l1_req_ready    (l1_req_ready),
    .l1_req_data     (l1_req_data),
    .entry_issued    (entry_issued),
    .transfer_valid  (transfer_valid),
    .transfer_id     (transfer_id),
    .arrive_valid    (arrive_valid),
    .arrive_id       (arrive_id),
    .drain_valid     (drain_valid),
    .drain_id        (drain_id),
    .drain_mask      (drain_mask),
    .drain_key       (drain_key),
    .busy            (queue_busy)
  );

  // FILL STAGING
  logic                 read_valid;
  logic                 read_sram;
  logic [FILL_ID_W-1:0] read_id;
  logic [FILL_W-1:0]    read_data;
  logic                 staged_valid;
  logic [FILL_ID_W-1:0] staged_id;
  logic                 staged_sram;
  logic                 staging_busy;

  tmu_fill_staging u_staging (
    .clk            (clk),
    .rst_n          (rst_n),
    .fill_valid     (fill_valid),
    .fill_id        (fill_id),
    .fill_data      (fill_data),
    .entry_issued   (entry_issued),
    .transfer_valid (transfer_valid),
    .transfer_id    (transfer_id),
    .arrive_valid   (arrive_valid),
    .arrive_id      (arrive_id),
    .staged_valid   (staged_valid),
    .staged_id      (staged_id),
    .staged_sram    (staged_sram),
    .read_valid     (read_valid),
    .read_sram      (read_sram),
    .read_id        (read_id),
    .read_data      (read_data),
    .busy           (staging_busy)
  );

  // DRAIN
  logic drain_busy;

  tmu_fill_drain u_drain (
    .clk             (clk),
    .rst_n           (rst_n),
    .staged_valid    (staged_valid),
    .staged_id       (staged_id),
    .staged_sram     (staged_sram),
    .read_valid      (read_valid),
    .read_sram       (read_sram),
    .read_id         (read_id),
    .read_data       (read_data),
    .drain_valid     (drain_valid),
    .drain_id        (drain_id),
    .drain_mask      (drain_mask),
    .drain_key       (drain_key),
    .pipe_fill_valid (pipe_fill_valid),
    .pipe_fill_key   (pipe_fill_key),
    .pipe_fill_data  (pipe_fill_data),
    .busy            (drain_busy)
  );

  // BUSY
  logic busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= arbiter_busy | queue_busy | staging_busy | drain_busy | fill_recent | (|pipe_miss_valid);
    end
  end

  assign busy = busy_q;

endmodule
