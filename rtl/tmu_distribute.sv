// Distribution registers next to the partitions and the input FIFO credits of each pipe.
module tmu_distribute
  import tmu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // STAGE 2 PACKETS
  input  logic [PIPES-1:0]         pkt_valid,
  input  logic [PIPES*PKT_W-1:0]   pkt_data,

  // CREDIT ACCOUNTING
  input  logic                     beat_push,
  input  logic [PIPES-1:0]         beat_mask,
  input  logic [PIPES-1:0]         stage1_sample,
  input  logic                     ready_q,
  output logic                     input_credit_ok,

  // PARTITION PORTS
  output logic [PIPES-1:0]         pipe_req_valid,
  output logic [PIPES*PKT_W-1:0]   pipe_req_data,
  input  logic [PIPES-1:0]         pipe_req_pop
);

  localparam int INPUT_CREDITS = 8;
  localparam int CREDIT_W      = 4;

  // STAGE 3 DISTRIBUTION REGISTERS
  logic [PIPES-1:0]       dist_valid_q;
  logic [PIPES*PKT_W-1:0] dist_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dist_valid_q <= '0;
    end else begin
      dist_valid_q <= pkt_valid;
    end
  end

  always_ff @(posedge clk) begin
    dist_data_q <= pkt_data;
  end

  assign pipe_req_valid = dist_valid_q;
  assign pipe_req_data  = dist_data_q;

  // CREDIT RETURN REGISTERS
  logic [PIPES-1:0] pop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_q <= '0;
    end else begin
      pop_q <= pipe_req_pop;
    end
  end

  // INPUT FIFO CREDITS
  // A credit is taken when a sample leaves stage 1, two cycles before it reaches the partition.
  logic [CREDIT_W-1:0] credit_q [PIPES];
  logic [PIPES-1:0]    pipe_ok;

  always_ff @(posedge clk) begin
    for (int i = 0; i < PIPES; i++) begin
      if (!rst_n) begin
        credit_q[i] <= CREDIT_W'(INPUT_CREDITS);
      end else begin
        credit_q[i] <= credit_q[i] - CREDIT_W'(beat_push & beat_mask[i]) + CREDIT_W'(pop_q[i]);
      end
    end
  end

  // Ready is decided a cycle ahead, so the credits must also cover the beat held in stage 1 and
  // the beat that the current ready may take. The returning credit is counted already.
  always_comb begin
    for (int i = 0; i < PIPES; i++) begin
      logic [CREDIT_W:0] have;
      logic [CREDIT_W:0] need;
      have       = {1'b0, credit_q[i]} + (CREDIT_W+1)'(pop_q[i]);
      need       = (CREDIT_W+1)'(1) + (CREDIT_W+1)'(stage1_sample[i]) + (CREDIT_W+1)'(ready_q);
      pipe_ok[i] = have >= need;
    end
  end

  assign input_credit_ok = &pipe_ok;

endmodule
