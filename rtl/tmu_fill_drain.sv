// Arrival queue of staged fills and the drain to the partitions' fill ports.
module tmu_fill_drain
  import tmu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // ARRIVALS
  input  logic                     staged_valid,
  input  logic [FILL_ID_W-1:0]     staged_id,
  input  logic                     staged_sram,

  // STAGING READ
  output logic                     read_valid,
  output logic                     read_sram,
  output logic [FILL_ID_W-1:0]     read_id,
  input  logic [FILL_W-1:0]        read_data,

  // ENTRY READ AND FREE
  output logic                     drain_valid,
  output logic [FILL_ID_W-1:0]     drain_id,
  input  logic [PIPES-1:0]         drain_mask,
  input  logic [KEY_W-1:0]         drain_key,

  // PARTITION FILL PORTS
  output logic [PIPES-1:0]         pipe_fill_valid,
  output logic [KEY_W-1:0]         pipe_fill_key,
  output logic [FILL_W-1:0]        pipe_fill_data,

  // ACTIVITY
  output logic                     busy
);

  localparam int ENTRIES = MISS_ENTRIES;
  localparam int ID_W    = FILL_ID_W;

  // ARRIVAL QUEUE
  // As in the request order FIFO, the head register is loaded straight from an arrival when the queue
  // is empty. Only arrived entries are queued, one per id, so at most 63 wait behind the head and
  // equal pointers mean empty. The row at the write pointer is therefore never in use, and it is
  // written in every cycle so that only the pointer waits for the fill id check.
  logic [ID_W:0]   arrival_mem [ENTRIES];     // {memory, id}
  logic [ID_W-1:0] arrival_write_q;
  logic [ID_W-1:0] arrival_read_q;
  logic            arrival_stored;
  logic            arrival_push;
  logic            head_valid_q;
  logic [ID_W-1:0] head_id_q;
  logic            head_sram_q;
  logic            head_load;
  logic            take;
  logic            drain_valid_q;

  assign arrival_stored = arrival_write_q != arrival_read_q;
  assign arrival_push   = staged_valid & (arrival_stored | ~head_load);

  always_ff @(posedge clk) begin
    arrival_mem[arrival_write_q] <= {staged_sram, staged_id};
    if (head_load) begin
      {head_sram_q, head_id_q} <= arrival_stored ? arrival_mem[arrival_read_q] : {staged_sram, staged_id};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q    <= 1'b0;
      arrival_write_q <= '0;
      arrival_read_q  <= '0;
    end else begin
      if (head_load) begin
        head_valid_q <= arrival_stored | staged_valid;
      end
      if (head_load && arrival_stored) begin
        arrival_read_q <= arrival_read_q + 1'b1;
      end
      if (arrival_push) begin
        arrival_write_q <= arrival_write_q + 1'b1;
      end
    end
  end

  // DRAIN READ
  // A partition's fill write takes two tag-bank cycles, so no drain read follows another directly.
  logic [ID_W-1:0] drain_id_q;

  assign take      = head_valid_q & ~drain_valid_q;
  assign head_load = ~head_valid_q | take;

  assign read_valid = take;
  assign read_sram  = head_sram_q;
  assign read_id    = head_id_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid_q <= 1'b0;
    end else begin
      drain_valid_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    drain_id_q <= head_id_q;
  end

  assign drain_valid = drain_valid_q;
  assign drain_id    = drain_id_q;

  // PARTITION FILL REGISTERS
  logic [PIPES-1:0]  fill_valid_q;
  logic [KEY_W-1:0]  fill_key_q;
  logic [FILL_W-1:0] fill_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= '0;
    end else begin
      fill_valid_q <= drain_valid_q ? drain_mask : '0;
    end
  end

  // The data register loads in every cycle, and it still changes only after a drain read because
  // the staging read data holds between reads.
  always_ff @(posedge clk) begin
    if (drain_valid_q) begin
      fill_key_q <= drain_key;
    end
    fill_data_q <= read_data;
  end

  assign pipe_fill_valid = fill_valid_q;
  assign pipe_fill_key   = fill_key_q;
  assign pipe_fill_data  = fill_data_q;

  // ACTIVITY
  assign busy = head_valid_q | drain_valid_q;

endmodule
