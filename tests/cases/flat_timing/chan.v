// Small partition for the flat timing self-test
module olc_chan (clk, d, q);
 input clk;
 input d;
 output q;

 wire tie;
 wire clk_local;
 wire m;
 wire m2;
 wire q_int;

 sg13g2_tiehi u_tie (.L_HI(tie));
 sg13g2_buf_2 u_clkbuf (.A(clk), .X(clk_local));
 sg13g2_dfrbpq_1 r0 (.CLK(clk_local), .D(d), .RESET_B(tie), .Q(m));
 sg13g2_buf_1 b0 (.A(m), .X(m2));
 sg13g2_dfrbpq_1 r1 (.CLK(clk_local), .D(m2), .RESET_B(tie), .Q(q_int));
 sg13g2_buf_2 output0 (.A(q_int), .X(q));
endmodule
