// Result beat assembly in request order, beat credits and the result port register.
module tmu_result_assembly
  import tmu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        port_enable,    // synchroniser output, low at once in reset

  // BEATS LEAVING STAGE 1
  input  logic                        beat_push,
  input  logic [PIPES-1:0]            beat_mask,
  input  logic                        stage1_beat,
  input  logic                        ready_q,
  output logic                        beat_credit_ok,

  // RESULT FIFO HEADS
  input  logic [PIPES-1:0]            head_valid,
  input  logic [PIPES*PIPE_RES_W-1:0] head_data,
  output logic [PIPES-1:0]            pop,

  // SHADER RESULT PORT
  output logic                        res_valid,
  input  logic                        res_ready,
  output logic [RES_W-1:0]            res_data
);

  // Beats in flight between stage 2 and the port, sized in the package
  localparam int DEPTH   = RESULT_DEPTH;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // LANE MASK FIFO
  // The head mask sits in its own register, so the assembly decision starts from flops. The
  // entries behind it are kept in a small circular buffer, empty whenever the head is.
  localparam int STORE   = DEPTH - 1;
  localparam int PTR_W   = $clog2(STORE);

  logic               mask_valid_q;
  logic [PIPES-1:0]   mask_q;
  logic [PIPES-1:0]   mask_mem [STORE];
  logic [PTR_W-1:0]   write_ptr_q;
  logic [PTR_W-1:0]   read_ptr_q;
  logic [COUNT_W-1:0] stored_q;
  logic               stored;
  logic               go;
  logic               head_free;
  logic               refill;
  logic               push_head;
  logic               push_store;

  assign stored     = stored_q != '0;
  assign head_free  = !mask_valid_q || go;
  assign refill     = head_free && stored;
  assign push_head  = head_free && !stored && beat_push;
  assign push_store = beat_push && !push_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_valid_q <= 1'b0;
    end else if (head_free) begin
      mask_valid_q <= stored || beat_push;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      mask_q <= mask_mem[read_ptr_q];
    end else if (push_head) begin
      mask_q <= beat_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (push_store) begin
      mask_mem[write_ptr_q] <= beat_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      stored_q    <= '0;
    end else begin
      if (push_store) begin
        write_ptr_q <= (write_ptr_q == PTR_W'(STORE - 1)) ? '0 : write_ptr_q + 1'b1;
      end
      if (refill) begin
        read_ptr_q <= (read_ptr_q == PTR_W'(STORE - 1)) ? '0 : read_ptr_q + 1'b1;
      end
      stored_q <= stored_q + COUNT_W'(push_store) - COUNT_W'(refill);
    end
  end

  // BEAT ASSEMBLY
  // A beat is assembled only while the skid register is empty, so res_ready stays off the FIFO
  // pops. It then only loads the port register, from the skid register when that is full.
  logic             port_valid_q;
  logic [RES_W-1:0] port_data_q;
  logic             skid_valid_q;
  logic [RES_W-1:0] skid_data_q;
  logic [RES_W-1:0] beat;
  logic             lanes_ready;
  logic             take;
  logic             port_free;

  assign res_valid   = port_valid_q & port_enable;
  assign res_data    = port_data_q;
  assign take        = res_valid && res_ready;
  assign port_free   = !port_valid_q || take;
  assign lanes_ready = &(~mask_q | head_valid);
  assign go          = mask_valid_q && lanes_ready && !skid_valid_q;
  assign pop         = go ? mask_q : '0;

  always_comb begin
    for (int i = 0; i < PIPES; i++) begin
      beat[RES_LANE_W*i +: RES_LANE_W] = mask_q[i] ? {1'b1, head_data[PIPE_RES_W*i +: PIPE_RES_W]} : '0;
    end
  end

  // PORT AND SKID REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (port_free) begin
        port_valid_q <= skid_valid_q || go;
      end
      skid_valid_q <= (skid_valid_q || go) && !port_free;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      port_data_q <= skid_valid_q ? skid_data_q : beat;
    end
  end

  // Loaded with every beat, and only counted as full when the port register was busy
  always_ff @(posedge clk) begin
    if (go) begin
      skid_data_q <= beat;
    end
  end

  // BEAT CREDITS
  logic               return_q;
  logic [COUNT_W-1:0] credit_q;
  logic [COUNT_W:0]   have;
  logic [COUNT_W:0]   need;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_q <= 1'b0;
      credit_q <= COUNT_W'(DEPTH);
    end else begin
      return_q <= go;
      credit_q <= credit_q - COUNT_W'(beat_push) + COUNT_W'(return_q);
    end
  end

  // Ready is decided a cycle ahead, as for the input credits
  assign have           = {1'b0, credit_q} + (COUNT_W+1)'(return_q);
  assign need           = (COUNT_W+1)'(1) + (COUNT_W+1)'(stage1_beat) + (COUNT_W+1)'(ready_q);
  assign beat_credit_ok = have >= need;

endmodule
