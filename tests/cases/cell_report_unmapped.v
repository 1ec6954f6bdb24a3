// Netlist with a register that synthesis left unmapped
module bragg(clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire n1;
  sg13g2_inv_1 _1_ (.A(d), .Y(n1));
  \$_DFF_PN0_ \q_reg  (.C(clk), .R(rst_n), .D(n1), .Q(q));
endmodule
