// Bilinear upscale of the colour A and B images at each texel's phase.
module tmu_pipe_upscale #(
  parameter int TEXEL_LANES = 4
) (
  input  logic               clk,
  input  logic [3:0][18:0]   colour_a,        // per block, from the unpack
  input  logic [3:0][18:0]   colour_b,
  input  logic [2:0]         weight_x0,       // 0..4
  input  logic [2:0]         weight_x1,
  input  logic [2:0]         weight_y0,
  input  logic [2:0]         weight_y1,
  output logic [3:0][34:0]   texel_a,         // per texel {alpha 8, red 9, green 9, blue 9}
  output logic [3:0][34:0]   texel_b
);

  // Selects of value = near * (4 - w) + far * w, as three shifted rows
  // {far << 2, far << 1, far, near << 2, near << 1, near}
  function automatic logic [5:0] row_select(input logic [2:0] weight);
    logic [4:0] one_hot;
    one_hot = 5'b0;
    for (int value = 0; value < 5; value++) begin
      one_hot[value] = (weight == 3'(value));
    end
    return {one_hot[4], one_hot[2] | one_hot[3], one_hot[1], one_hot[0], one_hot[1] | one_hot[2], one_hot[3]};
  endfunction

  function automatic logic [8:0] interpolate(input logic [6:0] near, input logic [6:0] far, input logic [5:0] select);
    logic [8:0] near_row;
    logic [8:0] far_row;
    logic [8:0] odd_row;
    logic [8:0] row_sum;
    logic [8:0] row_carry;
    near_row = ({9{select[2]}} & {near, 2'b00})
             | ({9{select[1]}} & {1'b0, near, 1'b0})
             | ({9{select[0]}} & {2'b00, near});
    far_row  = ({9{select[5]}} & {far, 2'b00})
             | ({9{select[4]}} & {1'b0, far, 1'b0})
             | ({9{select[3]}} & {2'b00, far});
    // 3 near + far and near + 3 far take a third row
    odd_row  = ({9{select[3]}} & {2'b00, near})
             | ({9{select[0]}} & {2'b00, far});
    row_sum   = near_row ^ far_row ^ odd_row;
    row_carry = ((near_row & far_row) | (near_row & odd_row) | (far_row & odd_row)) << 1;
    return row_sum + row_carry;
  endfunction

  // STAGE 8: HORIZONTAL PASS
  // Both texels of a column share the column's weight, so each column is interpolated once for both block rows.
  logic [1:0][5:0]        select_x;
  logic [1:0][1:0][26:0]  column_a_next;
  logic [1:0][1:0][26:0]  column_b_next;
  logic [1:0][1:0][26:0]  column_a;           // [column][block row] {alpha 6, red 7, green 7, blue 7}
  logic [1:0][1:0][26:0]  column_b;
  logic [1:0][5:0]        select_y;

  assign select_x[0] = row_select(weight_x0);
  assign select_x[1] = row_select(weight_x1);

  for (genvar column = 0; column < 2; column++) begin : g_column
    for (genvar block_row = 0; block_row < 2; block_row++) begin : g_block_row
      for (genvar channel = 0; channel < 4; channel++) begin : g_channel
        localparam int IN_LSB  = 5 * channel;
        localparam int IN_W    = (channel == 3) ? 4 : 5;
        localparam int OUT_LSB = 7 * channel;
        localparam int OUT_W   = IN_W + 2;

        assign column_a_next[column][block_row][OUT_LSB +: OUT_W] = OUT_W'(interpolate(
          7'(colour_a[2 * block_row][IN_LSB +: IN_W]),
          7'(colour_a[2 * block_row + 1][IN_LSB +: IN_W]),
          select_x[column]));
        assign column_b_next[column][block_row][OUT_LSB +: OUT_W] = OUT_W'(interpolate(
          7'(colour_b[2 * block_row][IN_LSB +: IN_W]),
          7'(colour_b[2 * block_row + 1][IN_LSB +: IN_W]),
          select_x[column]));
      end
    end
  end

  always_ff @(posedge clk) begin
    column_a    <= column_a_next;
    column_b    <= column_b_next;
    select_y[0] <= row_select(weight_y0);
    select_y[1] <= row_select(weight_y1);
  end

  // STAGE 9: VERTICAL PASS, ONE LANE PER TEXEL
  logic [3:0][34:0]  texel_a_next;
  logic [3:0][34:0]  texel_b_next;

  for (genvar lane = 0; lane < TEXEL_LANES; lane++) begin : g_lane
    localparam int COLUMN = lane % 2;
    localparam int ROW    = lane / 2;

    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
      localparam int IN_LSB  = 7 * channel;
      localparam int IN_W    = (channel == 3) ? 6 : 7;
      localparam int OUT_LSB = 9 * channel;
      localparam int OUT_W   = IN_W + 2;

      assign texel_a_next[lane][OUT_LSB +: OUT_W] = OUT_W'(interpolate(
        7'(column_a[COLUMN][0][IN_LSB +: IN_W]),
        7'(column_a[COLUMN][1][IN_LSB +: IN_W]),
        select_y[ROW]));
      assign texel_b_next[lane][OUT_LSB +: OUT_W] = OUT_W'(interpolate(
        7'(column_b[COLUMN][0][IN_LSB +: IN_W]),
        7'(column_b[COLUMN][1][IN_LSB +: IN_W]),
        select_y[ROW]));
    end
  end

  always_ff @(posedge clk) begin
    texel_a <= texel_a_next;
    texel_b <= texel_b_next;
  end

endmodule
