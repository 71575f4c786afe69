// Block data banks, neighbourhood crossbar and the register into the datapath.
module tmu_pipe_data_read
  import tmu_pipe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // bank ports, bank b at [b]
  input  logic [3:0]   bank_ce,
  input  logic [3:0]   bank_we,
  input  logic [27:0]  bank_addr,     // {way, set} of bank b at [7b+6:7b]
  input  logic [255:0] bank_wdata,    // block b at [64b+63:64b]

  // sample whose banks are read this cycle
  input  logic         read_valid,
  input  sideband_t    read_sideband,

  output logic         dp_valid,
  output logic [6:0]   dp_tag,
  output logic [255:0] dp_blocks,     // {n11, n01, n10, n00}
  output logic [2:0]   dp_wx0,
  output logic [2:0]   dp_wx1,
  output logic [2:0]   dp_wy0,
  output logic [2:0]   dp_wy1,
  output logic [2:0]   dp_mx0,
  output logic [2:0]   dp_mx1,
  output logic [2:0]   dp_my0,
  output logic [2:0]   dp_my1,
  output logic [6:0]   dp_fu,
  output logic [6:0]   dp_fv,
  output logic         busy
);

  // DATA BANKS
  logic [63:0] bank_rdata [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    tmu_sram_data u_bank (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[7*b+6:7*b]),
      .wdata (bank_wdata[64*b+63:64*b]),
      .rdata (bank_rdata[b])
    );
  end

  // SIDEBAND ALONG THE BANK READ
  logic      read_valid_q;
  sideband_t sideband_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    sideband_q <= read_sideband;
  end

  // CROSSBAR
  // Block n_ij sits in the bank whose parities are those of the first block
  // column and row, each flipped by i and j.
  logic [63:0] neighbour [4];

  for (genvar n = 0; n < 4; n++) begin : g_neighbour
    logic [1:0] bank;
    assign bank         = {sideband_q.parity_x ^ n[0], sideband_q.parity_y ^ n[1]};
    assign neighbour[n] = bank_rdata[bank];
  end

  // DATAPATH REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dp_valid <= 1'b0;
    end else begin
      dp_valid <= read_valid_q;
    end
  end

  assign busy = read_valid_q || dp_valid;

  always_ff @(posedge clk) begin
    dp_tag    <= sideband_q.tag;
    dp_blocks <= {neighbour[3], neighbour[2], neighbour[1], neighbour[0]};
    dp_wx0    <= sideband_q.wx0;
    dp_wx1    <= sideband_q.wx1;
    dp_wy0    <= sideband_q.wy0;
    dp_wy1    <= sideband_q.wy1;
    dp_mx0    <= sideband_q.mx0;
    dp_mx1    <= sideband_q.mx1;
    dp_my0    <= sideband_q.my0;
    dp_my1    <= sideband_q.my1;
    dp_fu     <= sideband_q.fu;
    dp_fv     <= sideband_q.fv;
  end

endmodule
