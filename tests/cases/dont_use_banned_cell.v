// ----------------------------------------------------------------------------
// dont_use_banned_cell.v  Netlist with one sub-x1 gate
// ----------------------------------------------------------------------------

module dont_use_banned_cell (
  input  a,
  input  b,
  input  clk,
  output q
);
  wire y;
  wire qn;

  NAND2x1_ASAP7_75t_R   u_nand_ok  (.A(a), .B(b), .Y());
  NAND2xp33_ASAP7_75t_R u_nand_bad (.A(a), .B(b), .Y(y));
  DFFHQNx1_ASAP7_75t_L  u_flop     (.CLK(clk), .D(y), .QN(qn));
  INVx1_ASAP7_75t_R     u_inv      (.A(qn), .Y(q));
endmodule
