// Sample record and tag entry layout of the pipe partition.
package tmu_pipe_pkg;

  // CACHE VIEW OF A SAMPLE
  typedef struct packed {
    logic [2:0] slot;
    logic [7:0] gx_odd;       // group column of the odd block column
    logic [7:0] gx_even;
    logic [7:0] gy_odd;
    logic [7:0] gy_even;
    logic       one_x;        // both block columns in one group column
    logic       one_y;
  } cache_t;

  // FIELDS THAT TRAVEL TO THE DATAPATH
  typedef struct packed {
    logic [6:0] tag;
    logic       parity_x;     // bx mod 2 of the first block column
    logic       parity_y;
    logic [2:0] wx0;
    logic [2:0] wx1;
    logic [2:0] wy0;
    logic [2:0] wy1;
    logic [2:0] mx0;
    logic [2:0] mx1;
    logic [2:0] my0;
    logic [2:0] my1;
    logic [6:0] fu;
    logic [6:0] fv;
  } sideband_t;

  typedef struct packed {
    cache_t    cache;
    sideband_t side;
  } sample_t;

  // TAG BANK ENTRY
  // Way w occupies bits [14w+13:14w] as {valid, cache tag}.
  localparam int WAY_W = 14;

endpackage
