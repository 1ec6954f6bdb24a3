// Netlist with one banned delay cell

module bragg(a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  sg13g2_nand2_1 gate1 (.A(a), .B(b), .Y(n1));
  sg13g2_dlygate4sd1_1 gate2 (.A(n1), .X(n2));
  sg13g2_inv_1 gate3 (.A(n2), .Y(y));
endmodule
