// ==========================================================================
// scan_block.v : scan chains with one flop left unstitched
// ==========================================================================
// As the good case, but the second flop of chain 1 still takes its own QN on
// SI, as the scan swap leaves it before stitching, so chain 1 is broken.

module scan_block (clk, reg_clk, scan_en, scan_in, scan_out, d_in, q_out);
 input clk;
 input reg_clk;
 input scan_en;
 input [2:0] scan_in;
 output [2:0] scan_out;
 input d_in;
 output q_out;

 wire q0a, q0b, q0c;
 wire q1a, q1b, q1c, q1d, q1b_held;
 wire q2a, q2b;
 wire d0b, d1a, d2a;
 wire gated_clk, reg_clk_buffered, enable_low;

 // chain 0
 SDFHx1_ASAP7_75t_L f0a (.CLK(clk), .D(d_in), .SE(scan_en), .SI(scan_in[0]), .QN(q0a));
 NAND2xp5_ASAP7_75t_R g0b (.A(q0a), .B(d_in), .Y(d0b));
 SDFHx1_ASAP7_75t_L f0b (.CLK(clk), .D(d0b), .SE(scan_en), .SI(q0a), .QN(q0b));
 SDFHx1_ASAP7_75t_L f0c (.CLK(clk), .D(q0b), .SE(scan_en), .SI(q0b), .QN(q0c));
 BUFx2_ASAP7_75t_R o0 (.A(q0c), .Y(scan_out[0]));

 // chain 1
 TIELOx1_ASAP7_75t_R tie1 (.L(enable_low));
 ICGx1_ASAP7_75t_L icg1 (.CLK(clk), .ENA(enable_low), .SE(scan_en), .GCLK(gated_clk));
 NAND2xp5_ASAP7_75t_R g1a (.A(q0c), .B(q1d), .Y(d1a));
 SDFHx1_ASAP7_75t_L f1a (.CLK(gated_clk), .D(d1a), .SE(scan_en), .SI(scan_in[1]), .QN(q1a));
 SDFHx1_ASAP7_75t_L f1b (.CLK(gated_clk), .D(q1a), .SE(scan_en), .SI(q1b), .QN(q1b));
 HB1xp67_ASAP7_75t_R h1b (.A(q1b), .Y(q1b_held));
 SDFHx1_ASAP7_75t_L f1c (.CLK(gated_clk), .D(q1b), .SE(scan_en), .SI(q1b_held), .QN(q1c));
 SDFHx1_ASAP7_75t_L f1d (.CLK(gated_clk), .D(q1c), .SE(scan_en), .SI(q1c), .QN(q1d));
 BUFx2_ASAP7_75t_R o1 (.A(q1d), .Y(scan_out[1]));

 // chain 2
 BUFx4_ASAP7_75t_R cb2 (.A(reg_clk), .Y(reg_clk_buffered));
 NAND2xp5_ASAP7_75t_R g2a (.A(q1d), .B(q2b), .Y(d2a));
 SDFHx1_ASAP7_75t_L f2a (.CLK(reg_clk_buffered), .D(d2a), .SE(scan_en), .SI(scan_in[2]), .QN(q2a));
 SDFHx1_ASAP7_75t_L f2b (.CLK(reg_clk_buffered), .D(q2a), .SE(scan_en), .SI(q2a), .QN(q2b));
 INVx1_ASAP7_75t_R o2 (.A(q2b), .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R oq (.A(q2b), .Y(q_out));
endmodule
