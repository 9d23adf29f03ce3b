// Partition whose hold repair used a delay cell
module olc_chan (clk, d, q);
 input clk;
 input d;
 output q;

 wire tie;
 wire m;
 wire m2;

 sg13g2_tiehi u_tie (.L_HI(tie));
 sg13g2_sdfrbpq_1 r0 (.CLK(clk), .D(d), .RESET_B(tie), .SCD(m2), .SCE(tie), .Q(m));
 sg13g2_dlygate4sd3_1 hold3 (.A(m), .X(m2));
 sg13g2_antennanp ANTENNA_1 (.A(m));
 sg13g2_sdfrbpq_1 r1 (.CLK(clk), .D(m2), .RESET_B(tie), .SCD(m), .SCE(tie), .Q(q));
endmodule
