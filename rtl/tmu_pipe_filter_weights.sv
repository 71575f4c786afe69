// Bilinear weights of the four texels from the sample's fractions.
module tmu_pipe_filter_weights (
  input  logic               clk,
  input  logic [6:0]         fraction_u,
  input  logic [6:0]         fraction_v,
  output logic [3:0][14:0]   weight,          // per texel lane, sum 16384
  output logic [3:0][15:0]   weight_triple    // 3 * weight
);

  typedef logic [6:0][13:0] rows_t;
  typedef logic [1:0][13:0] pair_t;

  // One level of 3:2 counters over the first count rows, the rest of the result is zero
  function automatic rows_t compress(input rows_t rows, input int count);
    rows_t result;
    result = '0;
    for (int group = 0; group < count / 3; group++) begin
      result[2 * group]     = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
      result[2 * group + 1] = ((rows[3 * group] & rows[3 * group + 1])
                            | (rows[3 * group] & rows[3 * group + 2])
                            | (rows[3 * group + 1] & rows[3 * group + 2])) << 1;
    end
    for (int row = 3 * (count / 3); row < count; row++) begin
      result[row - count / 3] = rows[row];
    end
    return result;
  endfunction

  // STAGE 8: FU * FV IN CARRY-SAVE FORM, 7 5 4 3 2 ROWS
  rows_t        product_rows;
  pair_t        product_next;
  pair_t        product_pair;
  logic [6:0]   fraction_u_stage8;
  logic [6:0]   fraction_v_stage8;

  for (genvar row = 0; row < 7; row++) begin : g_row
    assign product_rows[row] = fraction_v[row] ? 14'(fraction_u) << row : 14'b0;
  end

  assign product_next = pair_t'(compress(compress(compress(compress(product_rows, 7), 5), 4), 3));

  always_ff @(posedge clk) begin
    product_pair      <= product_next;
    fraction_u_stage8 <= fraction_u;
    fraction_v_stage8 <= fraction_v;
  end

  // STAGE 9: FU * FV
  logic [13:0]  product;
  logic [6:0]   fraction_u_stage9;
  logic [6:0]   fraction_v_stage9;

  always_ff @(posedge clk) begin
    product           <= product_pair[0] + product_pair[1];
    fraction_u_stage9 <= fraction_u_stage8;
    fraction_v_stage9 <= fraction_v_stage8;
  end

  // STAGE 10: FOUR WEIGHTS
  // (128 - fu)(128 - fv), fu (128 - fv), (128 - fu) fv and fu fv, in texel lane order
  logic [3:0][14:0]  weight_next;
  logic [3:0][14:0]  weight_stage10;

  assign weight_next[0] = 15'd16384 - {1'b0, fraction_u_stage9, 7'b0} - {1'b0, fraction_v_stage9, 7'b0} + {1'b0, product};
  assign weight_next[1] = {1'b0, fraction_u_stage9, 7'b0} - {1'b0, product};
  assign weight_next[2] = {1'b0, fraction_v_stage9, 7'b0} - {1'b0, product};
  assign weight_next[3] = {1'b0, product};

  always_ff @(posedge clk) begin
    weight_stage10 <= weight_next;
  end

  // STAGE 11: TRIPLES FOR THE RADIX-4 FILTER ROWS
  logic [3:0][15:0]  triple_next;

  for (genvar lane = 0; lane < 4; lane++) begin : g_triple
    assign triple_next[lane] = {1'b0, weight_stage10[lane]} + {weight_stage10[lane], 1'b0};
  end

  always_ff @(posedge clk) begin
    weight        <= weight_stage10;
    weight_triple <= triple_next;
  end

endmodule
