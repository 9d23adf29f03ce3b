module scan_case (clk,
    data_in,
    data_out,
    ring_clk,
    rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input data_in;
 output data_out;
 input ring_clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clknet_0_clk;
 wire clknet_1_0__leaf_clk;
 wire clknet_1_1__leaf_clk;
 wire delaynet_0_clk;
 wire gated_clk;
 wire clknet_0_ring_clk;
 wire scan_enable;
 wire tie_hi_net;
 wire tie_lo_net;
 wire gate_enable;
 wire hold_net;
 wire \c0_q[0] ;
 wire \c0_q[1] ;
 wire \c0_q[2] ;
 wire \c0_q[3] ;
 wire \c0_q[4] ;
 wire \c0_q[5] ;
 wire \c0_d[1] ;
 wire \c0_d[2] ;
 wire \c0_d[3] ;
 wire \c0_d[4] ;
 wire \c0_d[5] ;
 wire \c1_q[0] ;
 wire \c1_q[1] ;
 wire \c1_q[2] ;
 wire \c1_d[0] ;
 wire \c1_d[1] ;
 wire \c1_d[2] ;
 wire \c1_d[3] ;

 sg13g2_tiehi tie_hi (.L_HI(tie_hi_net));
 sg13g2_tielo tie_lo (.L_LO(tie_lo_net));
 sg13g2_buf_4 scan_enable_buffer (.A(scan_en),
    .X(scan_enable));
 sg13g2_buf_8 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_buf_1 clkbuf_1_0__f_clk (.A(clknet_0_clk),
    .X(clknet_1_0__leaf_clk));
 sg13g2_buf_1 clkbuf_1_1__f_clk (.A(clknet_0_clk),
    .X(delaynet_0_clk));
 sg13g2_buf_1 clkload_0 (.A(delaynet_0_clk),
    .X(clknet_1_1__leaf_clk));
 sg13g2_buf_4 clkbuf_0_ring_clk (.A(ring_clk),
    .X(clknet_0_ring_clk));
 sg13g2_and2_1 gate_logic (.A(data_in),
    .B(\c0_q[0] ),
    .X(gate_enable));
 sg13g2_slgcp_1 \u_gate.u_gate  (.GATE(gate_enable),
    .SCE(scan_enable),
    .CLK(clknet_1_1__leaf_clk),
    .GCLK(gated_clk));
 sg13g2_xor2_1 d1 (.A(data_in), .B(\c0_q[0] ), .X(\c0_d[1] ));
 sg13g2_xor2_1 d2 (.A(data_in), .B(\c0_q[1] ), .X(\c0_d[2] ));
 sg13g2_xor2_1 d3 (.A(rst_n), .B(\c0_q[2] ), .X(\c0_d[3] ));
 sg13g2_nand2_1 d4 (.A(data_in), .B(\c0_q[3] ), .Y(\c0_d[4] ));
 sg13g2_nor2_1 d5 (.A(data_in), .B(\c0_q[4] ), .Y(\c0_d[5] ));
 sg13g2_xnor2_1 e0 (.A(data_in), .B(\c1_q[2] ), .Y(\c1_d[0] ));
 sg13g2_and2_1 e1 (.A(data_in), .B(\c1_q[0] ), .X(\c1_d[1] ));
 sg13g2_or2_1 e2 (.A(rst_n), .B(\c1_q[1] ), .X(\c1_d[2] ));
 sg13g2_inv_1 e3 (.A(\c1_q[2] ), .Y(\c1_d[3] ));
 sg13g2_sdfrbpq_1 \c0_reg[0]  (.Q(\c0_q[0] ),
    .CLK(clknet_1_0__leaf_clk),
    .D(data_in),
    .RESET_B(tie_hi_net),
    .SCD(scan_in[0]),
    .SCE(scan_enable));
 sg13g2_sdfrbpq_1 \c0_reg[1]  (.Q(\c0_q[1] ),
    .CLK(clknet_1_0__leaf_clk),
    .D(\c0_d[1] ),
    .RESET_B(tie_hi_net),
    .SCD(\c0_q[0] ),
    .SCE(scan_enable));
 sg13g2_sdfrbpq_1 \c0_reg[2]  (.Q(\c0_q[2] ),
    .CLK(clknet_1_0__leaf_clk),
    .D(\c0_d[2] ),
    .RESET_B(tie_hi_net),
    .SCD(\c0_q[1] ),
    .SCE(scan_enable));
 sg13g2_sdfrbpq_1 \c0_reg[3]  (.Q(\c0_q[3] ),
    .CLK(gated_clk),
    .D(\c0_d[3] ),
    .RESET_B(tie_hi_net),
    .SCD(\c0_q[2] ),
    .SCE(scan_enable));
 sg13g2_buf_1 hold1 (.A(\c0_q[3] ),
    .X(hold_net));
 sg13g2_sdfrbpq_1 \c0_reg[4]  (.Q(\c0_q[4] ),
    .CLK(gated_clk),
    .D(\c0_d[4] ),
    .RESET_B(tie_hi_net),
    .SCD(hold_net),
    .SCE(scan_enable));
 sg13g2_sdfrbpq_1 \c0_reg[5]  (.Q(\c0_q[5] ),
    .CLK(gated_clk),
    .D(\c0_d[5] ),
    .RESET_B(tie_hi_net),
    .SCD(\c0_q[4] ),
    .SCE(scan_enable));
 sg13g2_buf_2 output0 (.A(\c0_q[5] ),
    .X(scan_out[0]));
 sg13g2_sdfrbpq_1 \c1_reg[0]  (.Q(\c1_q[0] ),
    .CLK(clknet_0_ring_clk),
    .D(\c1_d[0] ),
    .RESET_B(tie_hi_net),
    .SCD(scan_in[1]),
    .SCE(scan_enable));
 sg13g2_sdfrbpq_1 \c1_reg[1]  (.Q(\c1_q[1] ),
    .CLK(clknet_0_ring_clk),
    .D(\c1_d[1] ),
    .RESET_B(tie_hi_net),
    .SCD(\c1_q[0] ),
    .SCE(scan_enable));
 sg13g2_sdfrbpq_1 \c1_reg[2]  (.Q(\c1_q[2] ),
    .CLK(clknet_0_ring_clk),
    .D(\c1_d[2] ),
    .RESET_B(tie_hi_net),
    .SCD(\c1_q[1] ),
    .SCE(scan_enable));
 sg13g2_sdfrbpq_1 \c1_reg[3]  (.Q(scan_out[1]),
    .CLK(clknet_0_ring_clk),
    .D(\c1_d[3] ),
    .RESET_B(tie_hi_net),
    .SCD(\c1_q[2] ),
    .SCE(scan_enable));
 sg13g2_buf_1 output1 (.A(scan_out[1]),
    .X(data_out));
endmodule
