// Fill register, fill id check and the two staging memories used ping-pong.
module tmu_fill_staging
  import tmu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // L1 FILL PORT
  input  logic                     fill_valid,
  input  logic [FILL_ID_W-1:0]     fill_id,
  input  logic [FILL_W-1:0]        fill_data,

  // ENTRY STATE
  input  logic [MISS_ENTRIES-1:0]  entry_issued,
  input  logic                     transfer_valid,
  input  logic [FILL_ID_W-1:0]     transfer_id,
  output logic                     arrive_valid,
  output logic [FILL_ID_W-1:0]     arrive_id,

  // ARRIVAL QUEUE
  output logic                     staged_valid,
  output logic [FILL_ID_W-1:0]     staged_id,
  output logic                     staged_sram,

  // DRAIN READ
  input  logic                     read_valid,
  input  logic                     read_sram,
  input  logic [FILL_ID_W-1:0]     read_id,
  output logic [FILL_W-1:0]        read_data,

  // ACTIVITY
  output logic                     busy
);

  localparam int SRAMS = 2;

  // FILL REGISTER
  logic                 fill_valid_q;
  logic [FILL_ID_W-1:0] fill_id_q;
  logic [FILL_W-1:0]    fill_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_id_q   <= fill_id;
    fill_data_q <= fill_data;
  end

  // ID CHECK
  // A fill is staged only for an issued entry, so a staged row is never overwritten before its drain.
  // The entry states lag by one cycle on both sides. An entry transferred in the last cycle is issued
  // already, and one accepted in the last cycle is issued no longer, so both registers are compared
  // with the fill id beside the state read.
  logic                 accept;
  logic                 write_sram;
  logic                 arrive_q;
  logic [FILL_ID_W-1:0] arrive_id_q;

  assign accept = fill_valid_q
                & (entry_issued[fill_id_q] | (transfer_valid & (transfer_id == fill_id_q)))
                & ~(arrive_q & (arrive_id_q == fill_id_q));
  assign write_sram = read_valid & ~read_sram;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_q <= 1'b0;
    end else begin
      arrive_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    arrive_id_q <= fill_id_q;
  end

  assign arrive_valid = arrive_q;
  assign arrive_id    = arrive_id_q;
  assign staged_valid = accept;
  assign staged_id    = fill_id_q;
  assign staged_sram  = write_sram;

  // STAGING MEMORIES
  // The fill goes to the memory that the drain does not read in this cycle, memory 0 if it reads neither.
  logic [FILL_W-1:0] sram_rdata [SRAMS];

  for (genvar k = 0; k < SRAMS; k++) begin : g_sram
    logic read_here;
    logic write_here;

    assign read_here  = read_valid & (read_sram == 1'(k));
    assign write_here = accept & (write_sram == 1'(k));

    tmu_sram_stage u_sram (
      .clk   (clk),
      .ce    (read_here | write_here),
      .we    (write_here),
      .addr  (read_here ? read_id : fill_id_q),
      .wdata (fill_data_q),
      .rdata (sram_rdata[k])
    );
  end

  // READ DATA
  logic read_sram_q;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_sram_q <= read_sram;
    end
  end

  assign read_data = read_sram_q ? sram_rdata[1] : sram_rdata[0];

  // ACTIVITY
  assign busy = fill_valid_q;

endmodule
