// ============================================================================
// vt_share_slvt_heavy.v  Netlist with 40% SLVT cells, over the limit
// ============================================================================

module vt_share_slvt_heavy (input a, input b, input clk, output y);
  wire n1, n2, n3, n4, n5, n6, q;
  NAND2x1_ASAP7_75t_SL   u1 (.A(a),  .B(b),  .Y(n1));
  NOR2x1_ASAP7_75t_SL    u2 (.A(n1), .B(b),  .Y(n2));
  INVx1_ASAP7_75t_SL     u3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL     u4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R      u5 (.A(n4), .Y(n5));
  AND2x2_ASAP7_75t_R     u6 (.A(n5), .B(a), .Y(n6));
  DFFHQNx1_ASAP7_75t_R   u7 (.CLK(clk), .D(n6), .QN(q));
  INVx1_ASAP7_75t_L      u8 (.A(q), .Y(y));
  TAPCELL_ASAP7_75t_R    u9 ();
  BUFx2_ASAP7_75t_L      u10 (.A(q), .Y());
  BUFx2_ASAP7_75t_R      u11 (.A(q), .Y());
endmodule
