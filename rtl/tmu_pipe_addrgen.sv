// Address generation of one sample packet, ahead of the input queue.
module tmu_pipe_addrgen
  import tmu_pipe_pkg::*;
(
  input  logic [55:0] packet,   // {tag, u, v, slot, log2 w, log2 h, clamp u, clamp v}
  output sample_t     sample
);

  logic [6:0]  tag;
  logic [17:0] u;
  logic [17:0] v;
  logic [2:0]  slot;
  logic [3:0]  log2_width;
  logic [3:0]  log2_height;
  logic        clamp_u;
  logic        clamp_v;

  assign tag         = packet[55:49];
  assign u           = packet[48:31];
  assign v           = packet[30:13];
  assign slot        = packet[12:10];
  assign log2_width  = packet[9:6];
  assign log2_height = packet[5:2];
  assign clamp_u     = packet[1];
  assign clamp_v     = packet[0];

  // COLUMNS
  tmu_pipe_axis u_axis_x (
    .coord        (u),
    .log2_size    (log2_width),
    .clamp        (clamp_u),
    .fraction     (sample.side.fu),
    .weight0      (sample.side.wx0),
    .weight1      (sample.side.wx1),
    .select0      (sample.side.mx0),
    .select1      (sample.side.mx1),
    .group_odd    (sample.cache.gx_odd),
    .group_even   (sample.cache.gx_even),
    .block_parity (sample.side.parity_x),
    .one_group    (sample.cache.one_x)
  );

  // ROWS
  tmu_pipe_axis u_axis_y (
    .coord        (v),
    .log2_size    (log2_height),
    .clamp        (clamp_v),
    .fraction     (sample.side.fv),
    .weight0      (sample.side.wy0),
    .weight1      (sample.side.wy1),
    .select0      (sample.side.my0),
    .select1      (sample.side.my1),
    .group_odd    (sample.cache.gy_odd),
    .group_even   (sample.cache.gy_even),
    .block_parity (sample.side.parity_y),
    .one_group    (sample.cache.one_y)
  );

  assign sample.side.tag   = tag;
  assign sample.cache.slot = slot;

endmodule
