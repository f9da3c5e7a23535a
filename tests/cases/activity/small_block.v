module small_block (clk,
    rst_n,
    en,
    bist,
    d,
    q);
 input clk;
 input rst_n;
 input en;
 input bist;
 input [1:0] d;
 output [1:0] q;

 wire clk_buffered;
 wire clk_gated;
 wire \u_sram.clock ;
 wire men;
 wire n1;
 wire [31:0] dout;

 sg13g2_buf_1 clkbuf_0_clk (.A(clk),
    .X(clk_buffered));
 sg13g2_slgcp_1 \u_gate.u_cell  (.GATE(en),
    .SCE(1'b0),
    .CLK(clk_buffered),
    .GCLK(clk_gated));
 sg13g2_dfrbpq_1 \q_reg[0]$_DFF_PN0_  (.D(d[0]),
    .CLK(clk_gated),
    .RESET_B(rst_n),
    .Q(q[0]));
 sg13g2_dfrbpq_1 \q_reg[1]$_DFF_PN0_  (.D(n1),
    .CLK(clk_buffered),
    .RESET_B(rst_n),
    .Q(q[1]));
 sg13g2_xor2_1 _1_ (.A(d[1]),
    .B(dout[0]),
    .X(n1));
 sg13g2_and2_1 _2_ (.A(en),
    .B(bist),
    .X(men));
 sg13g2_buf_1 \u_sram.clkbuf  (.A(clk),
    .X(\u_sram.clock ));
 RM_IHPSG13_1P_256x32_c2_bm_bist \u_sram.u_macro  (.A_CLK(\u_sram.clock ),
    .A_MEN(en),
    .A_BIST_CLK(\u_sram.clock ),
    .A_BIST_EN(bist),
    .A_BIST_MEN(men),
    .A_DOUT(dout));
 sg13g2_fill_2 FILLER_0_0 ();
endmodule
