// Result FIFO of one pipe, with the landing register of the partition's result port.
module tmu_result_fifo
  import tmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // PARTITION RESULT PORT
  input  logic                  in_valid,
  input  logic [PIPE_RES_W-1:0] in_data,

  // HEAD
  output logic                  head_valid,
  output logic [PIPE_RES_W-1:0] head_data,
  input  logic                  pop
);

  // As deep as the beat credits of the assembly, so it never overflows
  localparam int DEPTH = RESULT_DEPTH;

  // LANDING REGISTER
  logic                  land_valid_q;
  logic [PIPE_RES_W-1:0] land_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid_q <= 1'b0;
    end else begin
      land_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    land_data_q <= in_data;
  end

  // STORAGE
  // One-hot pointers keep the read an AND-OR of registered selects. Every landed result is
  // written, even one that the assembly takes straight from the landing register, because the
  // read pointer then skips it. The pop therefore drives no write enable. The fill level is
  // kept as a thermometer code, so the late pop only selects between two shifted copies.
  logic [PIPE_RES_W-1:0] mem [DEPTH];
  logic [DEPTH-1:0]      write_slot_q;
  logic [DEPTH-1:0]      read_slot_q;
  logic [DEPTH-1:0]      level_q;          // bit k set while more than k entries are stored
  logic [DEPTH-1:0]      level_held;
  logic                  stored;
  logic [PIPE_RES_W-1:0] stored_data;

  // Each row runs on its own gated clock, because the kit has no enable flop.
  for (genvar k = 0; k < DEPTH; k++) begin : g_row
    logic                  row_clk;
    logic [PIPE_RES_W-1:0] row_q;

    tmu_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (land_valid_q & write_slot_q[k]),
      .test_enable (scan_en),
      .gclk        (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= land_data_q;
    end

    assign mem[k] = row_q;
  end

  assign level_held = land_valid_q ? {level_q[DEPTH-2:0], 1'b1} : level_q;
  assign stored     = level_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= DEPTH'(1);
      read_slot_q  <= DEPTH'(1);
      level_q      <= '0;
    end else begin
      if (land_valid_q) begin
        write_slot_q <= {write_slot_q[DEPTH-2:0], write_slot_q[DEPTH-1]};
      end
      if (pop) begin
        read_slot_q <= {read_slot_q[DEPTH-2:0], read_slot_q[DEPTH-1]};
      end
      level_q <= pop ? {1'b0, level_held[DEPTH-1:1]} : level_held;
    end
  end

  // HEAD
  always_comb begin
    stored_data = '0;
    for (int k = 0; k < DEPTH; k++) begin
      stored_data = stored_data | (read_slot_q[k] ? mem[k] : '0);
    end
  end

  assign head_valid = stored || land_valid_q;
  assign head_data  = stored ? stored_data : land_data_q;

endmodule
