// Tag walks: clear every set after reset, or one slot's lines on a configuration.
module tmu_pipe_walk
  import tmu_pipe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_valid,
  input  logic [2:0]       cfg_slot,
  input  logic             walk_update, // tag read data holds the walk's set
  input  logic             walk_taken,
  input  logic [3:0][27:0] tag_read,    // read data of each tag bank
  output logic             walk_read,
  output logic             walk_write,
  output logic [5:0]       walk_set,
  output logic [3:0][27:0] walk_entry,  // word to write into each tag bank
  output logic             clearing,    // the reset walk is running
  output logic             busy
);

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,          // reset walk, one write a set
    READ,           // configuration walk, read of a set
    WRITE           // configuration walk, write back of the same set
  } state_t;

  state_t     state_q;
  logic [5:0] set_q;
  logic [2:0] slot_q;
  logic       start;

  // The first read goes out in the cycle cfg_valid sits in its register.
  assign start      = (state_q == IDLE) && cfg_valid;
  assign walk_read  = start || (state_q == READ);
  assign walk_write = (state_q == CLEAR) || (state_q == WRITE && walk_update);
  assign walk_set   = start ? 6'd0 : set_q;
  assign clearing   = (state_q == CLEAR);
  assign busy       = (state_q != IDLE);

  // LINES OF THE SLOT DROPPED
  // Each bank rewrites its own read data, as the fill does.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic keep0;
    logic keep1;

    assign keep0 = tag_read[b][WAY_W-1] && (tag_read[b][WAY_W-2:WAY_W-4] != slot_q);
    assign keep1 = tag_read[b][2*WAY_W-1] && (tag_read[b][2*WAY_W-2:2*WAY_W-4] != slot_q);

    assign walk_entry[b] = clearing ? 28'd0
                         : {keep1, tag_read[b][2*WAY_W-2:WAY_W], keep0, tag_read[b][WAY_W-2:0]};
  end

  // SEQUENCE
  // A write that loses the banks goes back and reads its set again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= CLEAR;
      set_q   <= 6'd0;
      slot_q  <= 3'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            if (walk_taken) begin
              state_q <= WRITE;
            end else begin
              state_q <= READ;
            end
            set_q  <= 6'd0;
            slot_q <= cfg_slot;
          end
        end
        CLEAR: begin
          if (walk_taken) begin
            set_q <= set_q + 6'd1;
            if (set_q == 6'd63) begin
              state_q <= IDLE;
            end
          end
        end
        READ: begin
          if (walk_taken) begin
            state_q <= WRITE;
          end
        end
        default: begin
          state_q <= READ;
          if (walk_taken && walk_update) begin
            set_q <= set_q + 6'd1;
            if (set_q == 6'd63) begin
              state_q <= IDLE;
            end
          end
        end
      endcase
    end
  end

endmodule
