// Pipe partition: sample queue, block cache and the decode and filter datapath.
module tmu_pipe
  import tmu_pipe_pkg::*;
#(
  parameter int TEXEL_LANES = 4
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          req_valid,
  input  logic [55:0]   req_data,
  output logic          req_pop,

  output logic          res_valid,
  output logic [38:0]   res_data,

  output logic          miss_valid,
  output logic [18:0]   miss_key,
  input  logic          miss_credit,

  input  logic          fill_valid,
  input  logic [18:0]   fill_key,
  input  logic [255:0]  fill_data,

  input  logic          cfg_valid,
  input  logic [2:0]    cfg_slot,
  output logic          idle,

  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out
);

  // INPUT REGISTERS
  // These stay on the free clock so that nothing arriving is missed while
  // the pipeline clock is stopped. Samples and fills are not taken during
  // the reset walk.
  logic          rst_q;
  logic          req_valid_q;
  logic [55:0]   req_data_q;
  logic          fill_valid_q;
  logic [18:0]   fill_key_q;
  logic [255:0]  fill_data_q;
  logic          cfg_valid_q;
  logic [2:0]    cfg_slot_q;
  logic          miss_credit_q;
  logic          walk_clearing;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      req_valid_q   <= 1'b0;
      fill_valid_q  <= 1'b0;
      cfg_valid_q   <= 1'b0;
      miss_credit_q <= 1'b0;
    end else begin
      req_valid_q   <= req_valid && !walk_clearing;
      fill_valid_q  <= fill_valid && !walk_clearing;
      cfg_valid_q   <= cfg_valid;
      miss_credit_q <= miss_credit;
    end
  end

  // The fill key and blocks are held until the next fill for this partition,
  // because the block write comes two cycles after the port.
  always_ff @(posedge clk) begin
    req_data_q <= req_data;
    cfg_slot_q <= cfg_slot;
    if (fill_valid) begin
      fill_key_q  <= fill_key;
      fill_data_q <= fill_data;
    end
  end

  // CLOCK GATE
  logic gate_enable;
  logic gclk;

  tmu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ADDRESS GENERATION
  sample_t new_sample;

  tmu_pipe_addrgen u_addrgen (
    .packet (req_data_q),
    .sample (new_sample)
  );

  // SAMPLE QUEUE
  logic            advance;
  logic [9:0]      probe_slot;
  logic [9:0]      head_slot;
  logic [9:0]      filled;
  logic            head_valid;
  logic            next_valid;
  sideband_t       head_side;
  cache_t          head_cache;
  cache_t          next_cache;
  cache_t          probe_cache;
  logic            fifo_pop;

  tmu_pipe_input_fifo u_input_fifo (
    .clk           (gclk),
    .rst_n         (rst_q),
    .push          (req_valid_q),
    .push_sample   (new_sample),
    .advance       (advance),
    .probe_slot    (probe_slot),
    .head_slot     (head_slot),
    .filled        (filled),
    .head_valid    (head_valid),
    .next_valid    (next_valid),
    .head_side     (head_side),
    .head_cache    (head_cache),
    .next_cache    (next_cache),
    .probe_cache   (probe_cache),
    .fifo_pop      (fifo_pop)
  );

  // LOOKUP
  logic             fill_read;
  logic [5:0]       fill_set;
  logic [3:0][27:0] fill_entry;
  logic [3:0]       fill_way;
  logic             fill_taken;
  logic             fill_update;
  logic             fill_busy;
  logic             walk_read;
  logic             walk_write;
  logic [5:0]       walk_set;
  logic [3:0][27:0] walk_entry;
  logic             walk_update;
  logic             walk_taken;
  logic             walk_busy;
  logic [3:0][27:0] tag_read;
  logic             guard_valid;
  logic [12:0]      guard_tag;
  logic [3:0]       data_ce;
  logic [3:0]       data_we;
  logic [27:0]      data_addr;
  logic             read_valid;
  sideband_t        read_sideband;
  logic             miss_send;
  logic [18:0]      miss_key_next;
  logic             lookup_busy;

  tmu_pipe_lookup u_lookup (
    .clk           (gclk),
    .rst_n         (rst_q),
    .push_cache    (new_sample.cache),
    .head_valid    (head_valid),
    .next_valid    (next_valid),
    .head_slot     (head_slot),
    .filled        (filled),
    .head_side     (head_side),
    .head_cache    (head_cache),
    .next_cache    (next_cache),
    .probe_cache   (probe_cache),
    .advance       (advance),
    .probe_slot    (probe_slot),
    .fill_read     (fill_read),
    .fill_set      (fill_set),
    .fill_key      (fill_key_q),
    .fill_entry    (fill_entry),
    .fill_way      (fill_way),
    .walk_read     (walk_read),
    .walk_write    (walk_write),
    .walk_set      (walk_set),
    .walk_entry    (walk_entry),
    .fill_taken    (fill_taken),
    .fill_update   (fill_update),
    .walk_taken    (walk_taken),
    .walk_update   (walk_update),
    .tag_read      (tag_read),
    .guard_valid   (guard_valid),
    .guard_tag     (guard_tag),
    .data_ce       (data_ce),
    .data_we       (data_we),
    .data_addr     (data_addr),
    .read_valid    (read_valid),
    .read_sideband (read_sideband),
    .miss_credit   (miss_credit_q),
    .miss_send     (miss_send),
    .miss_key      (miss_key_next),
    .busy          (lookup_busy)
  );

  // FILL WRITE
  tmu_pipe_fill u_fill (
    .clk         (gclk),
    .rst_n       (rst_q),
    .fill_valid  (fill_valid_q),
    .fill_key    (fill_key_q),
    .fill_taken  (fill_taken),
    .fill_update (fill_update),
    .tag_read    (tag_read),
    .guard_valid (guard_valid),
    .guard_tag   (guard_tag),
    .fill_read   (fill_read),
    .fill_set    (fill_set),
    .fill_entry  (fill_entry),
    .fill_way    (fill_way),
    .busy        (fill_busy)
  );

  // TAG WALKS
  tmu_pipe_walk u_walk (
    .clk         (gclk),
    .rst_n       (rst_q),
    .cfg_valid   (cfg_valid_q),
    .cfg_slot    (cfg_slot_q),
    .walk_update (walk_update),
    .walk_taken  (walk_taken),
    .tag_read    (tag_read),
    .walk_read   (walk_read),
    .walk_write  (walk_write),
    .walk_set    (walk_set),
    .walk_entry  (walk_entry),
    .clearing    (walk_clearing),
    .busy        (walk_busy)
  );

  // DATA BANKS AND CROSSBAR
  logic           dp_valid;
  logic [6:0]     dp_tag;
  logic [255:0]   dp_blocks;
  logic [2:0]     dp_wx0;
  logic [2:0]     dp_wx1;
  logic [2:0]     dp_wy0;
  logic [2:0]     dp_wy1;
  logic [2:0]     dp_mx0;
  logic [2:0]     dp_mx1;
  logic [2:0]     dp_my0;
  logic [2:0]     dp_my1;
  logic [6:0]     dp_fu;
  logic [6:0]     dp_fv;
  logic           read_busy;

  tmu_pipe_data_read u_data_read (
    .clk           (gclk),
    .rst_n         (rst_q),
    .bank_ce       (data_ce),
    .bank_we       (data_we),
    .bank_addr     (data_addr),
    .bank_wdata    (fill_data_q),
    .read_valid    (read_valid),
    .read_sideband (read_sideband),
    .dp_valid      (dp_valid),
    .dp_tag        (dp_tag),
    .dp_blocks     (dp_blocks),
    .dp_wx0        (dp_wx0),
    .dp_wx1        (dp_wx1),
    .dp_wy0        (dp_wy0),
    .dp_wy1        (dp_wy1),
    .dp_mx0        (dp_mx0),
    .dp_mx1        (dp_mx1),
    .dp_my0        (dp_my0),
    .dp_my1        (dp_my1),
    .dp_fu         (dp_fu),
    .dp_fv         (dp_fv),
    .busy          (read_busy)
  );

  // DECODE AND FILTER
  logic datapath_busy;

  tmu_pipe_datapath #(
    .TEXEL_LANES (TEXEL_LANES)
  ) u_datapath (
    .clk       (gclk),
    .rst_n     (rst_q),
    .dp_valid  (dp_valid),
    .dp_tag    (dp_tag),
    .dp_blocks (dp_blocks),
    .dp_wx0    (dp_wx0),
    .dp_wx1    (dp_wx1),
    .dp_wy0    (dp_wy0),
    .dp_wy1    (dp_wy1),
    .dp_mx0    (dp_mx0),
    .dp_mx1    (dp_mx1),
    .dp_my0    (dp_my0),
    .dp_my1    (dp_my1),
    .dp_fu     (dp_fu),
    .dp_fv     (dp_fv),
    .res_valid (res_valid),
    .res_data  (res_data),
    .busy      (datapath_busy)
  );

  // GATE ENABLE
  // Every gated register holds still while this is low, so the enable covers
  // each source of change, including the output register's valid bit.
  logic front_busy;

  assign front_busy  = req_valid_q || cfg_valid_q || lookup_busy || fill_busy || walk_busy || miss_valid;
  assign gate_enable = !rst_q || front_busy || miss_credit_q || read_busy || datapath_busy || res_valid;

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      req_pop    <= 1'b0;
      miss_valid <= 1'b0;
      idle       <= 1'b0;
    end else begin
      req_pop    <= fifo_pop;
      miss_valid <= miss_send;
      idle       <= !front_busy;
    end
  end

  always_ff @(posedge clk) begin
    miss_key <= miss_key_next;
  end

  // SCAN
  // The chains are stitched after placement, so the ports carry no logic here.
  logic scan_unused;

  assign scan_unused = ^scan_in;
  assign scan_out    = '0;

endmodule
