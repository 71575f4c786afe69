// Two register stages of the shader core's tile-buffer write bus.
module tmu_passthrough
  import tmu_pkg::*;
(
  input  logic            clk,
  input  logic [PT_W-1:0] pt_in,
  output logic [PT_W-1:0] pt_out
);

  logic [PT_W-1:0] stage1_q;
  logic [PT_W-1:0] stage2_q;

  // No reset and no clock gate, because the shader core counts on exactly two cycles in every mode
  always_ff @(posedge clk) begin
    stage1_q <= pt_in;
    stage2_q <= stage1_q;
  end

  assign pt_out = stage2_q;

endmodule
