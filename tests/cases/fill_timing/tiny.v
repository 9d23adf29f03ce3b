// Small block for the fill timing self-test
module tiny (clk, d, scan_en, test_mode, q);
 input clk;
 input d;
 input scan_en;
 input test_mode;
 output q;

 wire tie;
 wire clk_local;
 wire d_in;
 wire q0;
 wire shifted;
 wire q1;
 wire gated;
 wire q2;

 sg13g2_tiehi u_tie (.L_HI(tie));
 sg13g2_buf_2 u_clkbuf (.A(clk), .X(clk_local));
 sg13g2_buf_2 u_in (.A(d), .X(d_in));
 sg13g2_dfrbpq_1 r0 (.CLK(clk_local), .D(d_in), .RESET_B(tie), .Q(q0));
 sg13g2_mux2_1 u_scan (.A0(q0), .A1(d_in), .S(scan_en), .X(shifted));
 sg13g2_dfrbpq_1 r1 (.CLK(clk_local), .D(shifted), .RESET_B(tie), .Q(q1));
 sg13g2_nor2_1 u_gate (.A(q1), .B(test_mode), .Y(gated));
 sg13g2_dfrbpq_1 r2 (.CLK(clk_local), .D(gated), .RESET_B(tie), .Q(q2));
 sg13g2_buf_2 u_out (.A(q2), .X(q));
endmodule
