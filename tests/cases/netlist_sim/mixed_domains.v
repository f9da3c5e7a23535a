module mixed_domains (clk,
    hclk,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input hclk;
 input rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_buffered;
 wire clk_gated;
 wire hclk_inverted;
 wire hclk_buffered;
 wire enable;
 wire scan_in_buffered;
 wire \f0a.q ;
 wire \f0b.q ;
 wire \f0c.q ;
 wire \f1a.q ;
 wire \f1b.q ;
 wire \f1b.q_held ;
 wire \f1c.q ;

 sg13g2_buf_2 clkbuf_0_clk (.A(clk),
    .X(clk_buffered));
 sg13g2_tiehi enable_tie (.L_HI(enable));
 sg13g2_slgcp_1 clock_gate (.GATE(enable),
    .SCE(scan_en),
    .CLK(clk_buffered),
    .GCLK(clk_gated));
 sg13g2_inv_1 hclk_inverter (.A(hclk),
    .Y(hclk_inverted));
 sg13g2_buf_1 clkbuf_0_hclk (.A(hclk),
    .X(hclk_buffered));
 sg13g2_buf_1 input1 (.A(scan_in[0]),
    .X(scan_in_buffered));
 sg13g2_sdfrbpq_1 \f0a$_DFF_PN0_  (.Q(\f0a.q ),
    .CLK(clk_buffered),
    .RESET_B(rst_n),
    .SCD(scan_in_buffered),
    .D(\f0c.q ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \f0b$_DFF_PN0_  (.Q(\f0b.q ),
    .CLK(clk_buffered),
    .RESET_B(rst_n),
    .SCD(\f0a.q ),
    .D(\f0a.q ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \f0c$_DFF_PN0_  (.Q(\f0c.q ),
    .CLK(clk_gated),
    .RESET_B(rst_n),
    .SCD(\f0b.q ),
    .D(\f0b.q ),
    .SCE(scan_en));
 sg13g2_buf_1 output1 (.A(\f0c.q ),
    .X(scan_out[0]));
 sg13g2_sdfrbpq_1 \f1a$_DFF_PN0_  (.Q(\f1a.q ),
    .CLK(hclk_inverted),
    .RESET_B(rst_n),
    .SCD(scan_in[1]),
    .D(\f1c.q ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \f1b$_DFF_PN0_  (.Q(\f1b.q ),
    .CLK(clk_gated),
    .RESET_B(rst_n),
    .SCD(\f1a.q ),
    .D(\f1a.q ),
    .SCE(scan_en));
 sg13g2_dlygate4sd3_1 hold1 (.A(\f1b.q ),
    .X(\f1b.q_held ));
 sg13g2_sdfrbpq_1 \f1c$_DFF_PN0_  (.Q(\f1c.q ),
    .CLK(hclk_buffered),
    .RESET_B(rst_n),
    .SCD(\f1b.q_held ),
    .D(\f1b.q ),
    .SCE(scan_en));
 sg13g2_buf_1 output2 (.A(\f1c.q ),
    .X(scan_out[1]));
endmodule
