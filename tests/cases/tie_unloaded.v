// Netlist whose scan output buffer was removed ahead of its tie cell
module bragg(clk, rst_n, d, scan_out);
  input clk;
  input rst_n;
  input [1:0] d;
  output [1:0] scan_out;
  wire net1;
  wire net2;
  wire n1;
  sg13g2_tielo _3244__1 (.L_LO(net1));
  sg13g2_tielo _3245__2 (.L_LO(net2));
  sg13g2_buf_1 _3245_ (.A(net2), .X(scan_out[1]));
  sg13g2_and2_1 _1_ (.A(d[0]), .B(d[1]), .X(n1));
  sg13g2_dfrbpq_1 \q_reg[0]  (.CLK(clk), .RESET_B(rst_n), .D(n1), .Q(scan_out[0]));
endmodule
