// Two-flop synchroniser for the asynchronous reset.
module tmu_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic stage1_n;
  logic stage2_n;

  // Asserted at once, released on the second clock edge
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  assign rst_sync_n = stage2_n;

endmodule
