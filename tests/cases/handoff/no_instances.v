// Hand-off check case: the block without instances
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

endmodule
