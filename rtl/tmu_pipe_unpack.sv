// Colour and modulation unpack of the four PVRTC1 blocks of a quad.
module tmu_pipe_unpack (
  input  logic [255:0]       blocks,          // {n11, n01, n10, n00}
  input  logic [2:0]         column0,         // {block column, x in block} of tx0
  input  logic [2:0]         column1,
  input  logic [2:0]         row0,            // {block row, y in block} of ty0
  input  logic [2:0]         row1,
  output logic [3:0][18:0]   colour_a,        // per block {alpha 4, red 5, green 5, blue 5}
  output logic [3:0][18:0]   colour_b,
  output logic [3:0][13:0]   blend_select     // per texel {alpha, RGB}, see tmu_pipe_modulate
);

  // COLOUR A AND B
  for (genvar block = 0; block < 4; block++) begin : g_block
    logic [63:33]  word;                      // colour fields of the block
    logic          opaque_a;
    logic          opaque_b;

    assign word     = blocks[64 * block + 33 +: 31];
    assign opaque_a = word[47];
    assign opaque_b = word[63];

    // RGB554 or ARGB3443
    assign colour_a[block][18:15] = opaque_a ? 4'hf : {word[46:44], 1'b0};
    assign colour_a[block][14:10] = opaque_a ? word[46:42] : {word[43:40], word[43]};
    assign colour_a[block][9:5]   = opaque_a ? word[41:37] : {word[39:36], word[39]};
    assign colour_a[block][4:0]   = opaque_a ? {word[36:33], word[36]} : {word[35:33], word[35:34]};

    // RGB555 or ARGB3444
    assign colour_b[block][18:15] = opaque_b ? 4'hf : {word[62:60], 1'b0};
    assign colour_b[block][14:10] = opaque_b ? word[62:58] : {word[59:56], word[59]};
    assign colour_b[block][9:5]   = opaque_b ? word[57:53] : {word[55:52], word[55]};
    assign colour_b[block][4:0]   = opaque_b ? word[52:48] : {word[51:48], word[51]};
  end

  // MODULATION OF EACH TEXEL
  // Texel lane = column + 2 * row, the order of the blocks and of the filter weights.
  for (genvar lane = 0; lane < 4; lane++) begin : g_texel
    logic [2:0]  column;
    logic [2:0]  row;
    logic [32:0] texel_block;
    logic [1:0]  modulation;
    logic        punch_through;

    assign column        = (lane % 2 == 1) ? column1 : column0;
    assign row           = (lane / 2 == 1) ? row1 : row0;
    assign texel_block   = blocks[64 * {row[2], column[2]} +: 33];
    assign modulation    = texel_block[2 * {row[1:0], column[1:0]} +: 2];
    assign punch_through = texel_block[32];

    // Blend weight w of colour B: 0, 3, 5, 8 standard, 0, 4, 4, 8 punch-through
    logic weight0;
    logic weight3;
    logic weight4;
    logic weight5;
    logic weight8;

    assign weight0 = (modulation == 2'd0);
    assign weight3 = (modulation == 2'd1) && !punch_through;
    assign weight4 = (modulation == 2'd1 || modulation == 2'd2) && punch_through;
    assign weight5 = (modulation == 2'd2) && !punch_through;
    assign weight8 = (modulation == 2'd3);

    // Row selects of C = A * (8 - w) + B * w
    logic [6:0] select;

    assign select[0] = weight0;                      // A << 3
    assign select[1] = weight3 | weight4;            // A << 2
    assign select[2] = weight5;                      // A << 1
    assign select[3] = weight8;                      // B << 3
    assign select[4] = weight4 | weight5;            // B << 2
    assign select[5] = weight3;                      // B << 1
    assign select[6] = weight3 | weight5;            // A + B

    // Punch-through modulation 2 forces alpha to 0
    assign blend_select[lane][6:0]  = select;
    assign blend_select[lane][13:7] = (punch_through && modulation == 2'd2) ? 7'b0 : select;
  end

endmodule
