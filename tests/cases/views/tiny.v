// Small block for the views check self-test
module tiny (clk, d, q);
 input clk;
 input d;
 output q;

 wire tie;
 wire clk_local;
 wire d_in;
 wire q_reg;

 sg13g2_tiehi u_tie (.L_HI(tie));
 sg13g2_buf_2 u_clkbuf (.A(clk), .X(clk_local));
 sg13g2_buf_2 u_in (.A(d), .X(d_in));
 sg13g2_dfrbpq_1 r0 (.CLK(clk_local), .D(d_in), .RESET_B(tie), .Q(q_reg));
 sg13g2_buf_2 u_out (.A(q_reg), .X(q));
endmodule
