// Texel decode and filter of one pipe, stages 8 to 14.
module tmu_pipe_datapath
  import tmu_pkg::*;
#(
  parameter int TEXEL_LANES = 4               // only 4, fewer lanes would need a two-cycle quad
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   dp_valid,
  input  logic [TAG_W-1:0]       dp_tag,
  input  logic [255:0]           dp_blocks,   // {n11, n01, n10, n00}
  input  logic [2:0]             dp_wx0,
  input  logic [2:0]             dp_wx1,
  input  logic [2:0]             dp_wy0,
  input  logic [2:0]             dp_wy1,
  input  logic [2:0]             dp_mx0,
  input  logic [2:0]             dp_mx1,
  input  logic [2:0]             dp_my0,
  input  logic [2:0]             dp_my1,
  input  logic [FRAC_W-1:0]      dp_fu,
  input  logic [FRAC_W-1:0]      dp_fv,
  output logic                   res_valid,
  output logic [PIPE_RES_W-1:0]  res_data,    // {tag, argb}
  output logic                   busy
);

  // SAMPLE VALID AND TAG
  logic [14:8]             stage_valid;
  logic [14:8][TAG_W-1:0]  stage_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[13:8], dp_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_tag <= {stage_tag[13:8], dp_tag};
  end

  // Stages 8 to 14 only, so the clock enable of the front end must also include dp_valid
  assign busy = |stage_valid;

  // STAGE 8: UNPACK
  logic [3:0][18:0]  colour_a;
  logic [3:0][18:0]  colour_b;
  logic [3:0][13:0]  blend_select;
  logic [3:0][13:0]  blend_select_stage8;
  logic [3:0][13:0]  blend_select_stage9;

  tmu_pipe_unpack u_unpack (
    .blocks       (dp_blocks),
    .column0      (dp_mx0),
    .column1      (dp_mx1),
    .row0         (dp_my0),
    .row1         (dp_my1),
    .colour_a     (colour_a),
    .colour_b     (colour_b),
    .blend_select (blend_select)
  );

  always_ff @(posedge clk) begin
    blend_select_stage8 <= blend_select;
    blend_select_stage9 <= blend_select_stage8;
  end

  // STAGES 8 AND 9: UPSCALE
  logic [3:0][34:0]  texel_a;
  logic [3:0][34:0]  texel_b;

  tmu_pipe_upscale #(
    .TEXEL_LANES (TEXEL_LANES)
  ) u_upscale (
    .clk       (clk),
    .colour_a  (colour_a),
    .colour_b  (colour_b),
    .weight_x0 (dp_wx0),
    .weight_x1 (dp_wx1),
    .weight_y0 (dp_wy0),
    .weight_y1 (dp_wy1),
    .texel_a   (texel_a),
    .texel_b   (texel_b)
  );

  // STAGES 10 AND 11: MODULATION
  logic [3:0][31:0]  texel;

  for (genvar lane = 0; lane < TEXEL_LANES; lane++) begin : g_lane
    tmu_pipe_modulate u_modulate (
      .clk          (clk),
      .texel_a      (texel_a[lane]),
      .texel_b      (texel_b[lane]),
      .blend_select (blend_select_stage9[lane]),
      .texel        (texel[lane])
    );
  end

  // STAGES 8 TO 11: FILTER WEIGHTS
  logic [3:0][14:0]  weight;
  logic [3:0][15:0]  weight_triple;

  tmu_pipe_filter_weights u_filter_weights (
    .clk           (clk),
    .fraction_u    (dp_fu),
    .fraction_v    (dp_fv),
    .weight        (weight),
    .weight_triple (weight_triple)
  );

  // STAGES 12 TO 14: FILTER AND OUTPUT REGISTER
  logic [31:0]  argb;

  tmu_pipe_filter u_filter (
    .clk           (clk),
    .texel         (texel),
    .weight        (weight),
    .weight_triple (weight_triple),
    .argb          (argb)
  );

  assign res_valid = stage_valid[14];
  assign res_data  = {stage_tag[14], argb};

endmodule
