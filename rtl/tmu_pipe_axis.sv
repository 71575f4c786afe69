// Texel pair, weights and group coordinates of one texture axis.
module tmu_pipe_axis (
  input  logic [17:0] coord,          // 11.7 texel coordinate
  input  logic [3:0]  log2_size,
  input  logic        clamp,
  output logic [6:0]  fraction,
  output logic [2:0]  weight0,
  output logic [2:0]  weight1,
  output logic [2:0]  select0,        // {block select, texel & 3}
  output logic [2:0]  select1,
  output logic [7:0]  group_odd,      // group of the odd block of the pair
  output logic [7:0]  group_even,     // group of the even block of the pair
  output logic        block_parity,   // parity of the first block of the pair
  output logic        one_group       // both blocks of the pair in one group
);

  // The right texel is floor(coord / 128 + 1/2) = whole + half, and the left
  // one is a texel less. Every field below is taken from whole and half
  // directly, so no sum feeds a second carry chain.
  logic [10:0] whole;
  logic        half;

  assign whole    = coord[17:7];
  assign half     = coord[6];
  assign fraction = {~half, coord[5:0]};

  // SIZE MASK
  // Reserved sizes act as 8 or 2048 texels, so every field stays in range.
  logic [10:0] mask;

  always_comb begin
    mask[2:0] = 3'b111;
    for (int i = 3; i < 11; i++) begin
      mask[i] = (log2_size > 4'(i));
    end
  end


  // CLAMP EDGES
  logic below;          // left texel is -1
  logic whole_over;     // whole is at or past the size
  logic whole_last;     // whole is the last texel
  logic right_over;     // right texel is at or past the size
  logic left_over;      // left texel is at or past the last texel
  logic edge_clamped;   // both texels of the pair are the same edge texel
  logic clamp_edge;     // the pair is (last block, block 0)

  assign below        = (whole == 11'd0) && !half;
  assign whole_over   = |(whole & ~mask);
  assign whole_last   = !whole_over && ((whole & mask) == mask);
  assign right_over   = whole_over || (half && whole_last);
  assign left_over    = whole_over;
  assign edge_clamped = clamp && (below || right_over);
  assign clamp_edge   = clamp && (below || left_over);

  // LOW BITS OF BOTH TEXELS
  logic [1:0] right_wrap;
  logic [1:0] left_wrap;
  logic [1:0] left_low;
  logic [1:0] right_low;

  assign right_wrap = whole[1:0] + {1'b0, half};
  assign left_wrap  = right_wrap - 2'd1;

  always_comb begin
    left_low  = left_wrap;
    right_low = right_wrap;
    if (clamp && below) begin
      left_low = 2'd0;
    end else if (clamp && left_over) begin
      left_low = 2'd3;
    end
    if (clamp && right_over) begin
      right_low = 2'd3;
    end
  end

  // WEIGHTS AND BLOCK SELECTS
  // The left weight is (left - 2) mod 4. The right weight is one more, except
  // at a clamped edge, where both texels are the same texel.
  assign weight0 = {1'b0, ~left_low[1], left_low[0]};
  assign weight1 = edge_clamped ? weight0 : weight0 + 3'd1;

  assign select0 = {~left_low[1], left_low};
  assign select1 = {weight1[2] | weight1[1], right_low};

  // BLOCK PAIR AND GROUPS
  // The pair is b = (left - 2) / 4 and b + 1 modulo the block count, that is
  // (whole + half - 3) / 4 and (whole + half + 1) / 4. The odd block of the
  // pair is in group b / 2 and the even one in (b + 1) / 2.
  logic       borrow;
  logic       carry;
  logic [8:0] first_block;
  logic [7:0] second_group;

  assign borrow       = half ? !whole[1] : !(whole[1] && whole[0]);
  assign carry        = half ? (whole[2] && whole[1]) : (whole[2] && whole[1] && whole[0]);
  assign first_block  = whole[10:2] - {8'd0, borrow};
  assign second_group = whole[10:3] + {7'd0, carry};

  assign group_odd    = clamp_edge ? mask[10:3] : first_block[8:1] & mask[10:3];
  assign group_even   = clamp_edge ? 8'd0 : second_group & mask[10:3];
  assign block_parity = clamp_edge || first_block[0];
  assign one_group    = !block_parity || (log2_size <= 4'd3);

endmodule
