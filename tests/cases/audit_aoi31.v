module audit_aoi31 (a, b, c, d, clk, q);
  input a;
  input b;
  input c;
  input d;
  input clk;
  output q;
  wire n1;
  wire n2;
  AOI31xp67_ASAP7_75t_L u_gate (.A1(a), .A2(b), .A3(c), .B(d), .Y(n1));
  INVx2_ASAP7_75t_L u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n2), .QN(q));
endmodule
