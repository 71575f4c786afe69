module audit_slvt30 (a, clk, q);
  input a;
  input clk;
  output q;
  wire [9:0] n;
  INVx2_ASAP7_75t_SL u_inv0 (.A(a), .Y(n[0]));
  INVx2_ASAP7_75t_SL u_inv1 (.A(n[0]), .Y(n[1]));
  INVx2_ASAP7_75t_SL u_inv2 (.A(n[1]), .Y(n[2]));
  INVx2_ASAP7_75t_L u_inv3 (.A(n[2]), .Y(n[3]));
  INVx2_ASAP7_75t_L u_inv4 (.A(n[3]), .Y(n[4]));
  INVx2_ASAP7_75t_L u_inv5 (.A(n[4]), .Y(n[5]));
  INVx2_ASAP7_75t_L u_inv6 (.A(n[5]), .Y(n[6]));
  INVx2_ASAP7_75t_L u_inv7 (.A(n[6]), .Y(n[7]));
  BUFx2_ASAP7_75t_L u_buf8 (.A(n[7]), .Y(n[8]));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n[8]), .QN(q));
endmodule
