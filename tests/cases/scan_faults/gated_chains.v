// Eight chains of two flops, each ending through the AND with test_mode

module bragg (clk, rst_n, s_axis_tdata, s_axis_tvalid, s_axis_tlast, s_axis_tready, m_rec_valid, m_rec_data,
              scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input [95:0] s_axis_tdata;
  input s_axis_tvalid;
  input s_axis_tlast;
  output s_axis_tready;
  output m_rec_valid;
  output [63:0] m_rec_data;
  input scan_en;
  input test_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire test_mode_buffered;
  wire test_mode_repaired;
  wire test_mode_n;
  wire test_mode_p;
  wire [7:0] first_q;
  wire [7:0] second_q;
  wire [7:0] gated;
  wire first_2_n;
  wire gated_3_n;
  wire second_5_buffered;
  wire gated_5_buffered;

  // Input buffer and repair buffers of test_mode
  sg13g2_buf_1 test_mode_input (.A(test_mode), .X(test_mode_buffered));
  sg13g2_buf_2 test_mode_repair (.A(test_mode_buffered), .X(test_mode_repaired));
  sg13g2_inv_1 test_mode_inverter (.A(test_mode_buffered), .Y(test_mode_n));
  sg13g2_inv_1 test_mode_restore (.A(test_mode_n), .Y(test_mode_p));

  // Flops, the second of each chain with a functional load
  sg13g2_sdfrbpq_1 first_0_reg (.Q(first_q[0]), .CLK(clk), .D(s_axis_tdata[0]), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 second_0_reg (.Q(second_q[0]), .CLK(clk), .D(first_q[0]), .RESET_B(rst_n), .SCD(first_q[0]), .SCE(scan_en));
  sg13g2_buf_1 record_buffer_0 (.A(second_q[0]), .X(m_rec_data[0]));
  sg13g2_sdfrbpq_1 first_1_reg (.Q(first_q[1]), .CLK(clk), .D(s_axis_tdata[1]), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 second_1_reg (.Q(second_q[1]), .CLK(clk), .D(first_q[1]), .RESET_B(rst_n), .SCD(first_q[1]), .SCE(scan_en));
  sg13g2_buf_1 record_buffer_1 (.A(second_q[1]), .X(m_rec_data[1]));
  sg13g2_sdfrbpq_1 first_2_reg (.Q(first_q[2]), .CLK(clk), .D(s_axis_tdata[2]), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 second_2_reg (.Q(second_q[2]), .CLK(clk), .D(first_q[2]), .RESET_B(rst_n), .SCD(first_2_n), .SCE(scan_en));
  sg13g2_buf_1 record_buffer_2 (.A(second_q[2]), .X(m_rec_data[2]));
  sg13g2_sdfrbpq_1 first_3_reg (.Q(first_q[3]), .CLK(clk), .D(s_axis_tdata[3]), .RESET_B(rst_n), .SCD(scan_in[3]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 second_3_reg (.Q(second_q[3]), .CLK(clk), .D(first_q[3]), .RESET_B(rst_n), .SCD(first_q[3]), .SCE(scan_en));
  sg13g2_buf_1 record_buffer_3 (.A(second_q[3]), .X(m_rec_data[3]));
  sg13g2_sdfrbpq_1 first_4_reg (.Q(first_q[4]), .CLK(clk), .D(s_axis_tdata[4]), .RESET_B(rst_n), .SCD(scan_in[4]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 second_4_reg (.Q(second_q[4]), .CLK(clk), .D(first_q[4]), .RESET_B(rst_n), .SCD(first_q[4]), .SCE(scan_en));
  sg13g2_buf_1 record_buffer_4 (.A(second_q[4]), .X(m_rec_data[4]));
  sg13g2_sdfrbpq_1 first_5_reg (.Q(first_q[5]), .CLK(clk), .D(s_axis_tdata[5]), .RESET_B(rst_n), .SCD(scan_in[5]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 second_5_reg (.Q(second_q[5]), .CLK(clk), .D(first_q[5]), .RESET_B(rst_n), .SCD(first_q[5]), .SCE(scan_en));
  sg13g2_buf_1 record_buffer_5 (.A(second_q[5]), .X(m_rec_data[5]));
  sg13g2_sdfrbpq_1 first_6_reg (.Q(first_q[6]), .CLK(clk), .D(s_axis_tdata[6]), .RESET_B(rst_n), .SCD(scan_in[6]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 second_6_reg (.Q(second_q[6]), .CLK(clk), .D(first_q[6]), .RESET_B(rst_n), .SCD(first_q[6]), .SCE(scan_en));
  sg13g2_buf_1 record_buffer_6 (.A(second_q[6]), .X(m_rec_data[6]));
  sg13g2_sdfrbpq_1 first_7_reg (.Q(first_q[7]), .CLK(clk), .D(s_axis_tdata[7]), .RESET_B(rst_n), .SCD(scan_in[7]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 second_7_reg (.Q(second_q[7]), .CLK(clk), .D(first_q[7]), .RESET_B(rst_n), .SCD(first_q[7]), .SCE(scan_en));
  sg13g2_buf_1 record_buffer_7 (.A(second_q[7]), .X(m_rec_data[7]));
  sg13g2_inv_1 chain_inverter_2 (.A(first_q[2]), .Y(first_2_n));

  // Scan outputs
  sg13g2_and2_1 scan_out_gate_0 (.A(second_q[0]), .B(test_mode_buffered), .X(gated[0]));
  sg13g2_buf_1 scan_out_buffer_0 (.A(gated[0]), .X(scan_out[0]));
  sg13g2_and2_1 scan_out_gate_1 (.A(second_q[1]), .B(test_mode), .X(gated[1]));
  sg13g2_buf_1 scan_out_buffer_1 (.A(gated[1]), .X(scan_out[1]));
  sg13g2_and2_1 scan_out_gate_2 (.A(second_q[2]), .B(test_mode_repaired), .X(gated[2]));
  sg13g2_buf_1 scan_out_buffer_2 (.A(gated[2]), .X(scan_out[2]));
  sg13g2_and2_1 scan_out_gate_3 (.A(second_q[3]), .B(test_mode_buffered), .X(gated_3_n));
  sg13g2_inv_1 scan_out_inverter_3 (.A(gated_3_n), .Y(gated[3]));
  sg13g2_buf_1 scan_out_buffer_3 (.A(gated[3]), .X(scan_out[3]));
  sg13g2_and2_2 scan_out_gate_4 (.A(test_mode_buffered), .B(second_q[4]), .X(gated[4]));
  sg13g2_buf_1 scan_out_buffer_4 (.A(gated[4]), .X(scan_out[4]));
  sg13g2_buf_1 scan_out_repeater_5 (.A(second_q[5]), .X(second_5_buffered));
  sg13g2_and2_1 scan_out_gate_5 (.A(second_5_buffered), .B(test_mode_p), .X(gated_5_buffered));
  sg13g2_dlygate4sd3_1 scan_out_hold_5 (.A(gated_5_buffered), .X(gated[5]));
  sg13g2_buf_1 scan_out_buffer_5 (.A(gated[5]), .X(scan_out[5]));
  sg13g2_and2_1 scan_out_gate_6 (.A(second_q[6]), .B(test_mode_repaired), .X(gated[6]));
  sg13g2_buf_1 scan_out_buffer_6 (.A(gated[6]), .X(scan_out[6]));
  sg13g2_and2_1 scan_out_gate_7 (.A(second_q[7]), .B(test_mode_buffered), .X(gated[7]));
  sg13g2_buf_1 scan_out_buffer_7 (.A(gated[7]), .X(scan_out[7]));

endmodule
