// Cache tag read by each parity bank, and the sample's groups in neighbourhood order.
module tmu_pipe_bank_map
  import tmu_pipe_pkg::*;
(
  input  cache_t            cache,
  output logic [3:0][12:0]  bank_tag,    // tag compared on bank b
  output logic [3:0][18:0]  group_key,   // group of n00, n10, n01, n11
  output logic [3:0]        distinct     // first block of the sample in its group
);

  // The first block column and row lie in groups gx_odd and gy_odd, the
  // second ones in gx_even and gy_even. Bank b holds the block whose column
  // parity is b[1] and row parity b[0], so n00's group is read on bank 3,
  // n10's on bank 1, n01's on bank 2 and n11's on bank 0.
  assign bank_tag[0] = {cache.slot, cache.gy_even[7:3], cache.gx_even[7:3]};
  assign bank_tag[1] = {cache.slot, cache.gy_odd[7:3],  cache.gx_even[7:3]};
  assign bank_tag[2] = {cache.slot, cache.gy_even[7:3], cache.gx_odd[7:3]};
  assign bank_tag[3] = {cache.slot, cache.gy_odd[7:3],  cache.gx_odd[7:3]};

  assign group_key[0] = {cache.slot, cache.gy_odd,  cache.gx_odd};
  assign group_key[1] = {cache.slot, cache.gy_odd,  cache.gx_even};
  assign group_key[2] = {cache.slot, cache.gy_even, cache.gx_odd};
  assign group_key[3] = {cache.slot, cache.gy_even, cache.gx_even};

  assign distinct[0] = 1'b1;
  assign distinct[1] = !cache.one_x;
  assign distinct[2] = !cache.one_y;
  assign distinct[3] = !cache.one_x && !cache.one_y;

endmodule
