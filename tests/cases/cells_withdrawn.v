// ==========================================================================
// cells_withdrawn.v : netlist with one withdrawn cell
// ==========================================================================
module cells_withdrawn (clk, a, b, c, q);
  input clk;
  input a;
  input b;
  input c;
  output q;
  wire n1;
  wire n2;
  wire qn;

  NAND2x1_ASAP7_75t_L u_nand (.A(a), .B(b), .Y(n1));
  NOR2xp33_ASAP7_75t_L u_nor (.A(n1), .B(c), .Y(n2));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n2), .QN(qn));
  INVx1_ASAP7_75t_L u_inv (.A(qn), .Y(q));
endmodule
