// Scan outputs through the AND with test_mode and through wrong gates

module bragg (clk, rst_n, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire test_mode_buffered;
  wire test_mode_n;
  wire [7:0] chain_q;
  wire chain_7a_q;
  wire chain_7_gated;
  wire [7:0] gated;
  wire chain_5_gated;
  wire chain_4_buffered;
  wire chain_6_n;
  wire chain_6_p;

  sg13g2_buf_1 test_mode_input (.A(test_mode), .X(test_mode_buffered));

  // Flops, each with a functional load on the next chain's flop
  sg13g2_sdfrbpq_1 chain_0_reg (.Q(chain_q[0]), .CLK(clk), .D(chain_q[7]), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain_1_reg (.Q(chain_q[1]), .CLK(clk), .D(chain_q[0]), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain_2_reg (.Q(chain_q[2]), .CLK(clk), .D(chain_q[1]), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain_3_reg (.Q(chain_q[3]), .CLK(clk), .D(chain_q[2]), .RESET_B(rst_n), .SCD(scan_in[3]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain_4_reg (.Q(chain_q[4]), .CLK(clk), .D(chain_q[3]), .RESET_B(rst_n), .SCD(scan_in[4]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain_5_reg (.Q(chain_q[5]), .CLK(clk), .D(chain_q[4]), .RESET_B(rst_n), .SCD(scan_in[5]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain_6_reg (.Q(chain_q[6]), .CLK(clk), .D(chain_q[5]), .RESET_B(rst_n), .SCD(scan_in[6]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain_7a_reg (.Q(chain_7a_q), .CLK(clk), .D(chain_q[6]), .RESET_B(rst_n), .SCD(scan_in[7]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain_7_reg (.Q(chain_q[7]), .CLK(clk), .D(chain_7a_q), .RESET_B(rst_n), .SCD(chain_7_gated), .SCE(scan_en));

  // Chain 0 through the AND on the buffered test_mode, as stitched
  sg13g2_and2_1 scan_out_gate_0 (.A(chain_q[0]), .B(test_mode_buffered), .X(gated[0]));
  sg13g2_buf_1 scan_out_buffer_0 (.A(gated[0]), .X(scan_out[0]));

  // Chain 1 through an AND on rst_n
  sg13g2_and2_1 scan_out_gate_1 (.A(chain_q[1]), .B(rst_n), .X(gated[1]));
  sg13g2_buf_1 scan_out_buffer_1 (.A(gated[1]), .X(scan_out[1]));

  // Chain 2 through an AND on inverted test_mode
  sg13g2_inv_1 test_mode_inverter (.A(test_mode_buffered), .Y(test_mode_n));
  sg13g2_and2_1 scan_out_gate_2 (.A(chain_q[2]), .B(test_mode_n), .X(gated[2]));
  sg13g2_buf_1 scan_out_buffer_2 (.A(gated[2]), .X(scan_out[2]));

  // Chain 3 through an OR with test_mode
  sg13g2_or2_1 scan_out_gate_3 (.A(chain_q[3]), .B(test_mode_buffered), .X(gated[3]));
  sg13g2_buf_1 scan_out_buffer_3 (.A(gated[3]), .X(scan_out[3]));

  // Chain 4 through buffers alone
  sg13g2_buf_1 scan_out_repeater_4 (.A(chain_q[4]), .X(chain_4_buffered));
  sg13g2_buf_1 scan_out_buffer_4 (.A(chain_4_buffered), .X(scan_out[4]));

  // Chain 5 through two ANDs with test_mode
  sg13g2_and2_1 scan_out_gate_5 (.A(chain_q[5]), .B(test_mode_buffered), .X(chain_5_gated));
  sg13g2_and2_1 scan_out_second_gate_5 (.A(chain_5_gated), .B(test_mode), .X(gated[5]));
  sg13g2_buf_1 scan_out_buffer_5 (.A(gated[5]), .X(scan_out[5]));

  // Chain 6 inverted twice, into pin B of an AND on the test_mode port
  sg13g2_inv_1 scan_out_inverter_6 (.A(chain_q[6]), .Y(chain_6_n));
  sg13g2_inv_1 scan_out_restore_6 (.A(chain_6_n), .Y(chain_6_p));
  sg13g2_and2_2 scan_out_gate_6 (.A(test_mode), .B(chain_6_p), .X(gated[6]));
  sg13g2_buf_1 scan_out_buffer_6 (.A(gated[6]), .X(scan_out[6]));

  // Chain 7 with an AND with test_mode between its two flops
  sg13g2_and2_1 scan_chain_gate_7 (.A(chain_7a_q), .B(test_mode_buffered), .X(chain_7_gated));
  sg13g2_and2_1 scan_out_gate_7 (.A(chain_q[7]), .B(test_mode_buffered), .X(gated[7]));
  sg13g2_buf_1 scan_out_buffer_7 (.A(gated[7]), .X(scan_out[7]));

endmodule
