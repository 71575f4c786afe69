// Power-up state of the gate-level flops: unknown, or one random bit per flop from a seed.
module reset_power_up;

  longint unsigned state = 0;
  int              seed = 0;
  int              drawn = 0;

  initial begin
    void'($value$plusargs("power_up_seed=%d", seed));
    state = 64'h9E37_79B9_7F4A_7C15 * longint'(seed + 1);
  end

  function automatic logic draw();
    if (seed == 0) begin
      return 1'bx;
    end
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    drawn++;
    return state[32];
  endfunction

endmodule
