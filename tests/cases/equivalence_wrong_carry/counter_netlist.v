// Counter netlist whose upper bit takes the carry inverted

module counter (clk, rst_n, enable, test_mode, count);
  input clk;
  input rst_n;
  input enable;
  input test_mode;
  output [1:0] count;
  wire carry_n;
  wire next0;
  wire next1;
  sg13g2_dfrbpq_1 count0_reg (.CLK(clk), .RESET_B(rst_n), .D(next0), .Q(count[0]));
  sg13g2_dfrbpq_1 count1_reg (.CLK(clk), .RESET_B(rst_n), .D(next1), .Q(count[1]));
  sg13g2_nand2_1 carry_gate (.A(count[0]), .B(enable), .Y(carry_n));
  sg13g2_xor2_1 next0_gate (.A(count[0]), .B(enable), .X(next0));
  sg13g2_xor2_1 next1_gate (.A(count[1]), .B(carry_n), .X(next1));
endmodule
