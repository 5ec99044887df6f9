// ==========================================================================
// tiny_part.v : flops, a gated scan flop and an SRAM clock
// ==========================================================================

module tiny_part (clk, scan_en, d_in, d_out);
 input clk;
 input scan_en;
 input d_in;
 output d_out;

 wire clk_a, clk_b, clk_g, q0, n0, q1, q2;

 BUFx4_ASAP7_75t_R cb0 (.A(clk), .Y(clk_a));
 BUFx4_ASAP7_75t_R cb1 (.A(clk), .Y(clk_b));
 ICGx1_ASAP7_75t_L cg (.CLK(clk_a), .ENA(q0), .SE(scan_en), .GCLK(clk_g));
 DFFHQNx1_ASAP7_75t_L r0 (.CLK(clk_a), .D(d_in), .QN(q0));
 INVx1_ASAP7_75t_R g0 (.A(q0), .Y(n0));
 DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk_a), .D(n0), .QN(q1));
 SDFHx1_ASAP7_75t_L r2 (.CLK(clk_g), .D(q1), .SI(n0), .SE(scan_en), .QN(q2));
 BUFx2_ASAP7_75t_R ob (.A(q2), .Y(d_out));
 fakeregfile_128x64 ram (.rclk(clk_b), .wclk(clk_b));
endmodule
