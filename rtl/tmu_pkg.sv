// Shared widths and field positions of the TMU.
package tmu_pkg;

  // PORT WIDTHS
  localparam int PIPES          = 4;
  localparam int REQ_LANE_W     = 48;
  localparam int REQ_W          = PIPES * REQ_LANE_W;   // 192
  localparam int RES_LANE_W     = 40;
  localparam int RES_W          = PIPES * RES_LANE_W;   // 160
  localparam int L1_REQ_W       = 64;
  localparam int FILL_W         = 256;
  localparam int FILL_ID_W      = 6;
  localparam int PT_W           = 288;
  localparam int PIPE_SCAN_W    = 4;
  localparam int TOP_SCAN_W     = 4;
  localparam int SCAN_W         = PIPES * PIPE_SCAN_W + TOP_SCAN_W;   // 20

  // REQUEST LANE
  localparam int OP_IDLE        = 0;
  localparam int OP_SAMPLE      = 1;
  localparam int OP_CONFIG      = 2;
  localparam int OP_RESERVED    = 3;
  localparam int COORD_W        = 18;     // unsigned 11.7
  localparam int FRAC_W         = 7;
  localparam int TAG_W          = 7;
  localparam int SLOT_W         = 3;
  localparam int SLOTS          = 8;
  localparam int LOG2_W         = 4;

  // DESCRIPTOR
  localparam int BASE_W         = 58;     // byte address over 32

  // GROUP KEY {slot, gy, gx}
  localparam int GCOORD_W       = 8;
  localparam int KEY_W          = SLOT_W + 2 * GCOORD_W;   // 19
  localparam int SET_W          = 6;
  localparam int CACHE_TAG_W    = SLOT_W + 2 * (GCOORD_W - 3);   // 13

  // TOP TO PARTITION SAMPLE PACKET
  // {tag, u, v, slot, log2 width, log2 height, clamp u, clamp v}
  localparam int PKT_W          = TAG_W + 2 * COORD_W + SLOT_W + 2 * LOG2_W + 2;   // 56

  // PARTITION RESULT {tag, argb}
  localparam int PIPE_RES_W     = TAG_W + 32;   // 39

  // RESULT BUFFERING
  // One credit per beat in flight. A credit is spent again 18 cycles after the
  // ready decision that took it (a 17-cycle hit), and the 19th leaves a cycle
  // for a register on the long result route without losing throughput.
  localparam int RESULT_DEPTH   = 19;

  // MISS QUEUE AND FILLS
  localparam int MISS_ENTRIES   = 64;
  localparam int MISS_CREDITS   = 4;      // per partition, at the top's miss input FIFO

  // MEMORIES
  localparam int DATA_ADDR_W    = 7;      // {way, set}
  localparam int DATA_W         = 64;
  localparam int TAG_ENTRY_W    = 28;     // two ways of {valid, tag}
  localparam int STAGE_ADDR_W   = 6;

endpackage
