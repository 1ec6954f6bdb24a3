// Three chains with a reset synchronizer register, a bare chain end and uneven lengths

module bragg (clk, rst_n, scan_en, test_mode, scan_in, scan_out, flag);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [2:0] scan_in;
  output [2:0] scan_out;
  output flag;

  wire first_a;
  wire first_b;
  wire first_c;
  wire second_a;
  wire \u_reset_sync.second_q ;
  wire third_a;
  wire third_n;
  wire reset_n;
  wire logic_out;
  wire [2:0] gated;

  // Chain 0 of three flops, ending on one with a load
  sg13g2_sdfrbpq_1 first_a_reg (.Q(first_a), .CLK(clk), .D(logic_out), .RESET_B(reset_n), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 first_b_reg (.Q(first_b), .CLK(clk), .D(first_a), .RESET_B(reset_n), .SCD(first_a), .SCE(scan_en));
  sg13g2_sdfrbpq_1 first_c_reg (.Q(first_c), .CLK(clk), .D(first_b), .RESET_B(reset_n), .SCD(first_b), .SCE(scan_en));
  sg13g2_and2_1 logic_gate (.A(first_c), .B(third_n), .X(logic_out));
  sg13g2_and2_1 first_gate (.A(first_c), .B(test_mode), .X(gated[0]));
  sg13g2_buf_1 first_out (.A(gated[0]), .X(scan_out[0]));

  // Chain 1 ends on the reset synchronizer, which nothing else reads
  sg13g2_sdfrbpq_1 second_a_reg (.Q(second_a), .CLK(clk), .D(logic_out), .RESET_B(reset_n), .SCD(scan_in[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_reset_sync.second_q$reg  (.Q(\u_reset_sync.second_q ), .CLK(clk), .D(second_a), .RESET_B(rst_n), .SCD(second_a), .SCE(scan_en));
  sg13g2_and2_1 second_gate (.A(\u_reset_sync.second_q ), .B(test_mode), .X(gated[1]));
  assign scan_out[1] = gated[1];
  sg13g2_mux2_1 reset_mux (.A0(second_a), .A1(rst_n), .S(test_mode), .X(reset_n));

  // Chain 2 of one flop, through an inverter pair
  sg13g2_sdfrbpq_1 third_a_reg (.Q(third_a), .CLK(clk), .D(first_c), .RESET_B(reset_n), .SCD(scan_in[2]), .SCE(scan_en));
  sg13g2_inv_1 third_inverter (.A(third_a), .Y(third_n));
  sg13g2_and2_1 third_gate (.A(third_n), .B(test_mode), .X(gated[2]));
  sg13g2_inv_1 third_out (.A(gated[2]), .Y(scan_out[2]));
  assign flag = logic_out;

endmodule
