// Bilinear filter of the four texels of a quad in each ARGB channel.
module tmu_pipe_filter (
  input  logic               clk,
  input  logic [3:0][31:0]   texel,           // ARGB8888 per texel lane
  input  logic [3:0][14:0]   weight,          // from tmu_pipe_filter_weights
  input  logic [3:0][15:0]   weight_triple,
  output logic [31:0]        argb
);

  // The two lerps are merged into r = t00 W00 + t10 W10 + t01 W01 + t11 W11 + 8192, which is exact because
  // neither lerp rounds. Each texel is cut into four radix-4 digits that select 0, W, 2W or 3W, so the
  // texel needs no recoding and the weights carry all the precomputation.
  localparam int ROWS = 17;

  typedef logic [ROWS-1:0][21:0] rows_t;
  typedef logic [3:0][21:0]      four_rows_t;
  typedef logic [1:0][21:0]      two_rows_t;

  function automatic logic [15:0] multiple(input logic [1:0] digit, input logic [14:0] single, input logic [15:0] triple);
    return ({16{digit == 2'd1}} & {1'b0, single})
         | ({16{digit == 2'd2}} & {single, 1'b0})
         | ({16{digit == 2'd3}} & triple);
  endfunction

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

  logic [31:0]  argb_next;

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel

    // STAGE 12: DIGIT ROWS AND FOUR 3:2 LEVELS, 17 12 8 6 4
    rows_t       rows;
    four_rows_t  reduced;
    four_rows_t  stage12_rows;                // carry-save

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      for (genvar digit = 0; digit < 4; digit++) begin : g_digit
        assign rows[4 * lane + digit] = 22'(multiple(texel[lane][8 * channel + 2 * digit +: 2],
                                                     weight[lane], weight_triple[lane])) << (2 * digit);
      end
    end

    assign rows[16] = 22'd8192;               // rounding
    assign reduced  = four_rows_t'(compress(compress(compress(compress(rows, 17), 12), 8), 6));

    always_ff @(posedge clk) begin
      stage12_rows <= reduced;
    end

    // STAGE 13: TWO 3:2 LEVELS AND THE CARRY INTO BIT 14
    // Only bits 21:14 of r are kept, so the low 14 bits are reduced to their carry here to shorten stage 14.
    two_rows_t    final_rows;
    logic         low_carry;
    logic [16:0]  stage13_partial;            // {sum high, carry high, low carry}

    assign final_rows = two_rows_t'(compress(compress(rows_t'(stage12_rows), 4), 3));

    // a + b carries out of 14 bits exactly when a > ~b
    assign low_carry = final_rows[0][13:0] > ~final_rows[1][13:0];

    always_ff @(posedge clk) begin
      stage13_partial <= {final_rows[0][21:14], final_rows[1][21:14], low_carry};
    end

    // STAGE 14: RESULT
    assign argb_next[8 * channel +: 8] = stage13_partial[16:9] + stage13_partial[8:1] + {7'b0, stage13_partial[0]};
  end

  always_ff @(posedge clk) begin
    argb <= argb_next;
  end

endmodule
