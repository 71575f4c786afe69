// Configuration sequencing: drain, descriptor write, tag walk and the wait after reset.
module tmu_config_ctrl
  import tmu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // CONFIGURATION BEAT
  input  logic                     cfg_take,
  input  logic [SLOT_W-1:0]        cfg_slot,
  input  logic [BASE_W-1:0]        cfg_base,
  input  logic [LOG2_W-1:0]        cfg_log2w,
  input  logic [LOG2_W-1:0]        cfg_log2h,
  input  logic                     cfg_clamp_u,
  input  logic                     cfg_clamp_v,
  output logic                     cfg_busy,

  // ACTIVITY
  input  logic                     front_active,      // a sample in stage 2 or 3
  input  logic [PIPES-1:0]         pipe_idle,
  input  logic                     miss_busy,

  // DESCRIPTOR WRITE
  output logic                     desc_write,
  output logic [SLOT_W-1:0]        desc_write_slot,
  output logic [BASE_W-1:0]        desc_write_base,
  output logic [LOG2_W-1:0]        desc_write_log2w,
  output logic [LOG2_W-1:0]        desc_write_log2h,
  output logic                     desc_write_clamp_u,
  output logic                     desc_write_clamp_v,

  // PARTITION PORTS
  output logic [PIPES-1:0]         pipe_cfg_valid,
  output logic [PIPES*SLOT_W-1:0]  pipe_cfg_slot
);

  localparam int QUIET_CYCLES = 2;
  localparam int HOLD_CYCLES  = 3;
  localparam int QUIET_W      = $clog2(QUIET_CYCLES + 1);
  localparam int HOLD_W       = $clog2(HOLD_CYCLES + 1);

  typedef enum logic [1:0] {
    INIT,
    RUN,
    DRAIN,
    WALK
  } state_t;

  // ACTIVITY REGISTERS
  logic [PIPES-1:0] idle_q;
  logic             miss_busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q      <= '0;
      miss_busy_q <= 1'b1;
    end else begin
      idle_q      <= pipe_idle;
      miss_busy_q <= miss_busy;
    end
  end

  // QUIET COUNT
  // A sample on req_valid shows as idle low two cycles later, and one more in idle_q. Two quiet
  // cycles in stages 2 and 3 cover that, and stage 1 is held from the configuration beat on, so
  // no sample can follow.
  logic [QUIET_W-1:0] quiet_q;
  logic               quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_q <= '0;
    end else if (front_active) begin
      quiet_q <= '0;
    end else if (!quiet) begin
      quiet_q <= quiet_q + 1'b1;
    end
  end

  assign quiet = quiet_q == QUIET_W'(QUIET_CYCLES);

  // SEQUENCER
  // A partition shows its walk on idle two cycles after cfg_valid, so idle_q is ignored until the
  // third cycle after the pulse. The same wait after reset costs nothing.
  state_t            state_q;
  logic [HOLD_W-1:0] hold_q;
  logic              held;
  logic              drained;
  logic              fire;
  logic              walked;

  assign held    = hold_q == HOLD_W'(HOLD_CYCLES);
  assign drained = quiet && (&idle_q) && !miss_busy_q;
  assign fire    = (state_q == DRAIN) && drained;
  assign walked  = ((state_q == INIT) || (state_q == WALK)) && held && (&idle_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= INIT;
    end else begin
      case (state_q)
        RUN: begin
          if (cfg_take) begin
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (fire) begin
            state_q <= WALK;
          end
        end
        default: begin
          if (walked) begin
            state_q <= RUN;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || fire) begin
      hold_q <= '0;
    end else if (!held) begin
      hold_q <= hold_q + 1'b1;
    end
  end

  assign cfg_busy = state_q != RUN;

  // PENDING DESCRIPTOR
  logic [SLOT_W-1:0] slot_q;
  logic [BASE_W-1:0] base_q;
  logic [LOG2_W-1:0] log2w_q;
  logic [LOG2_W-1:0] log2h_q;
  logic              clamp_u_q;
  logic              clamp_v_q;

  always_ff @(posedge clk) begin
    if (cfg_take) begin
      slot_q    <= cfg_slot;
      base_q    <= cfg_base;
      log2w_q   <= cfg_log2w;
      log2h_q   <= cfg_log2h;
      clamp_u_q <= cfg_clamp_u;
      clamp_v_q <= cfg_clamp_v;
    end
  end

  assign desc_write         = fire;
  assign desc_write_slot    = slot_q;
  assign desc_write_base    = base_q;
  assign desc_write_log2w   = log2w_q;
  assign desc_write_log2h   = log2h_q;
  assign desc_write_clamp_u = clamp_u_q;
  assign desc_write_clamp_v = clamp_v_q;

  // WALK REQUEST
  logic [PIPES-1:0]        cfg_valid_q;
  logic [PIPES*SLOT_W-1:0] cfg_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q <= '0;
    end else begin
      cfg_valid_q <= {PIPES{fire}};
    end
  end

  always_ff @(posedge clk) begin
    cfg_slot_q <= {PIPES{slot_q}};
  end

  assign pipe_cfg_valid = cfg_valid_q;
  assign pipe_cfg_slot  = cfg_slot_q;

endmodule
