// ----------------------------------------------------------------------------
// slvt_over_cap.v  Netlist with half of its cells SLVT
// ----------------------------------------------------------------------------

module slvt_over_cap (
  input  a,
  input  b,
  input  clk,
  output q
);
  wire y;
  wire z;
  wire qn;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(y));
  INVx2_ASAP7_75t_SL   u_inv0 (.A(y), .Y(z));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(z), .QN(qn));
  INVx1_ASAP7_75t_R    u_inv1 (.A(qn), .Y(q));
endmodule
