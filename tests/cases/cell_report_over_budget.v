// Netlist whose four-input gates alone exceed the ECO budget

module bragg(a, b, c, d, y);
  input a;
  input b;
  input c;
  input d;
  output y;
  wire n1;
  wire n2;
  sg13g2_nand4_1 gate1 (.A(a), .B(b), .C(c), .D(d), .Y(n1));
  sg13g2_nor4_1 gate2 (.A(a), .B(b), .C(c), .D(n1), .Y(n2));
  sg13g2_inv_1 gate3 (.A(n2), .Y(y));
endmodule
