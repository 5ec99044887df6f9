// ==========================================================================
// cells_clean.v : netlist on the restricted cell set
// ==========================================================================
module cells_clean (clk, a, b, c, q);
  input clk;
  input a;
  input b;
  input c;
  output q;
  wire n1;
  wire n2;
  wire qn;

  NAND2x1_ASAP7_75t_L u_nand (.A(a), .B(b), .Y(n1));
  NOR2x1_ASAP7_75t_SL u_nor (.A(n1), .B(c), .Y(n2));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n2), .QN(qn));
  INVx1_ASAP7_75t_L u_inv (.A(qn), .Y(q));
endmodule
