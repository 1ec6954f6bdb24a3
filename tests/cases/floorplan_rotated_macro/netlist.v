module bragg (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire first_q;
  sg13g2_sdfrbpq_1 chain_first (.CLK(clk), .D(1'b0), .RESET_B(1'b1), .SCD(scan_in[0]), .SCE(scan_en), .Q(first_q));
  sg13g2_sdfrbpq_1 chain_last (.CLK(clk), .D(1'b0), .RESET_B(1'b1), .SCD(first_q), .SCE(scan_en), .Q(scan_out[0]));
  sg13g2_nand2_1 load_gate (.A(first_q), .B(1'b1));
endmodule
