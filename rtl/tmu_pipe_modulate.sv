// Modulation blend of one texel and conversion to ARGB8888.
module tmu_pipe_modulate (
  input  logic          clk,
  input  logic [34:0]   texel_a,          // {alpha 8, red 9, green 9, blue 9}
  input  logic [34:0]   texel_b,
  input  logic [13:0]   blend_select,     // from the unpack, {alpha, RGB}
  output logic [31:0]   texel             // ARGB8888
);

  // C = A * (8 - w) + B * w from four shifted rows, two 3:2 levels and one adder
  function automatic logic [11:0] blend(input logic [8:0] colour_a, input logic [8:0] colour_b, input logic [6:0] select);
    logic [11:0] a_row;
    logic [11:0] b_row;
    logic [11:0] a_odd;
    logic [11:0] b_odd;
    logic [11:0] first_sum;
    logic [11:0] first_carry;
    logic [11:0] second_sum;
    logic [11:0] second_carry;
    a_row = ({12{select[0]}} & {colour_a, 3'b000})
          | ({12{select[1]}} & {1'b0, colour_a, 2'b00})
          | ({12{select[2]}} & {2'b00, colour_a, 1'b0});
    b_row = ({12{select[3]}} & {colour_b, 3'b000})
          | ({12{select[4]}} & {1'b0, colour_b, 2'b00})
          | ({12{select[5]}} & {2'b00, colour_b, 1'b0});
    a_odd = {12{select[6]}} & {3'b000, colour_a};
    b_odd = {12{select[6]}} & {3'b000, colour_b};
    first_sum    = a_row ^ b_row ^ a_odd;
    first_carry  = ((a_row & b_row) | (a_row & a_odd) | (b_row & a_odd)) << 1;
    second_sum   = first_sum ^ first_carry ^ b_odd;
    second_carry = ((first_sum & first_carry) | (first_sum & b_odd) | (first_carry & b_odd)) << 1;
    return second_sum + second_carry;
  endfunction

  // STAGE 10: BLEND
  // Only the bits that reach the 8-bit value are kept: C >> 4 for RGB (0..3968) and C >> 3 for alpha (0..1920).
  logic [31:0]  blend_next;
  logic [31:0]  blend_high;

  for (genvar channel = 0; channel < 3; channel++) begin : g_colour
    assign blend_next[8 * channel +: 8] = 8'(blend(texel_a[9 * channel +: 9], texel_b[9 * channel +: 9], blend_select[6:0]) >> 4);
  end

  assign blend_next[31:24] = 8'(blend({1'b0, texel_a[34:27]}, {1'b0, texel_b[34:27]}, blend_select[13:7]) >> 3);

  always_ff @(posedge clk) begin
    blend_high <= blend_next;
  end

  // STAGE 11: CONVERSION
  // RGB (C >> 4) + (C >> 9), alpha (C >> 3) + (C >> 7), neither can exceed 255
  logic [31:0]  texel_next;

  for (genvar channel = 0; channel < 3; channel++) begin : g_convert
    assign texel_next[8 * channel +: 8] = blend_high[8 * channel +: 8] + {5'b0, blend_high[8 * channel + 5 +: 3]};
  end

  assign texel_next[31:24] = blend_high[31:24] + {4'b0, blend_high[31:28]};

  always_ff @(posedge clk) begin
    texel <= texel_next;
  end

endmodule
