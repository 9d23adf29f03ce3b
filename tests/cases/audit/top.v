// Top for the final netlist audit self-test
module olc_top (clk, din, dout);
 input clk;
 input din;
 output dout;

 wire tie;
 wire n0;
 wire n1;
 wire n2;
 wire n3;
 wire n4;

 sg13g2_tiehi u_tie (.L_HI(tie));
 sg13g2_sdfrbpq_1 u_launch (.CLK(clk), .D(din), .RESET_B(tie), .SCD(n4), .SCE(tie), .Q(n0));
 olc_chan u_chan0 (.clk(clk), .d(n0), .q(n1));
 olc_chan u_chan1 (.clk(clk), .d(n1), .q(n2));
 olc_chan u_chan2 (.clk(clk), .d(n2), .q(n3));
 olc_chan u_chan3 (.clk(clk), .d(n3), .q(n4));
 sg13g2_buf_2 hold12 (.A(n4), .X(dout));
endmodule
