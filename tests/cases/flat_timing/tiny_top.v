// ==========================================================================
// tiny_top.v : top with two copies of tiny_part in series
// ==========================================================================

module tiny_top (clk, scan_en, din, dout);
 input clk;
 input scan_en;
 input din;
 output dout;

 wire clk_top, clk_local, q_in, p0_out, p1_out, q_out;

 BUFx4_ASAP7_75t_R ct (.A(clk), .Y(clk_top));
 BUFx4_ASAP7_75t_R cl (.A(clk_top), .Y(clk_local));
 DFFHQNx1_ASAP7_75t_L t0 (.CLK(clk_local), .D(din), .QN(q_in));
 tiny_part u_part0 (.clk(clk_top), .scan_en(scan_en), .d_in(q_in), .d_out(p0_out));
 tiny_part u_part1 (.clk(clk_top), .scan_en(scan_en), .d_in(p0_out), .d_out(p1_out));
 DFFHQNx1_ASAP7_75t_L t1 (.CLK(clk_local), .D(p1_out), .QN(q_out));
 BUFx2_ASAP7_75t_R ob (.A(q_out), .Y(dout));
endmodule
