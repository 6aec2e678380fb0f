// Small routed netlist with hold buffers and delay cells over the limit, for the hold share check
module shaper (clk,
    rst_n,
    a,
    b,
    y);
 input clk;
 input rst_n;
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire q1;
 wire q2;

 sg13g2_nand2_1 _1_ (.A(a),
    .B(b),
    .Y(n1));
 sg13g2_nor2_1 _2_ (.A(n1),
    .B(q2),
    .Y(n2));
 sg13g2_inv_1 _3_ (.A(n2),
    .Y(n3));
 sg13g2_buf_1 hold1 (.A(n3),
    .X(n4));
 sg13g2_dlygate4sd3_1 hold2 (.A(n4),
    .X(n5));
 sg13g2_dfrbpq_1 \u_core.state$_DFF_PP0_  (.CLK(clk),
    .D(n5),
    .RESET_B(rst_n),
    .Q(q1));
 sg13g2_dlygate4sd1_1 rebuffer3 (.A(q1),
    .X(n6));
 sg13g2_dfrbpq_1 \u_core.copy$_DFF_PP0_  (.CLK(clk),
    .D(n6),
    .RESET_B(rst_n),
    .Q(q2));
 sg13g2_buf_2 output4 (.A(q2),
    .X(y));
 sg13g2_fill_8 FILLER_0_0 ();
 sg13g2_decap_4 FILLER_0_1 ();
endmodule
