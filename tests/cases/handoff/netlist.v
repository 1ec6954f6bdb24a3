// Hand-off check case: a two-flop block
module bragg (clk,
    rst_n,
    data_in,
    data_out);
 input clk;
 input rst_n;
 input [1:0] data_in;
 output [1:0] data_out;

 wire n1;
 wire \u_core.spare ;

 sg13g2_dfrbpq_1 \u_core.flop[0]  (.Q(data_out[0]),
    .CLK(clk),
    .RESET_B(rst_n),
    .D(n1));
 sg13g2_dfrbpq_1 \u_core.flop[1]  (.Q(data_out[1]),
    .CLK(clk),
    .RESET_B(rst_n),
    .D(data_in[1]));
 sg13g2_inv_1 \u_core.invert  (.Y(n1),
    .A(data_in[0]));
 sg13g2_tielo \u_core.tie  (.L_LO(\u_core.spare ));
endmodule
