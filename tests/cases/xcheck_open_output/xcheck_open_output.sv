// Block with one scan output left open

module xcheck_open_output (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [95:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    input  logic        s_axis_tlast,
    output logic        s_axis_tready,
    output logic        m_rec_valid,
    output logic [63:0] m_rec_data,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output wire  [7:0]  scan_out
);

    logic [7:0] block_scan_out;

    bragg u_block (
        .clk(clk),
        .rst_n(rst_n),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tready(s_axis_tready),
        .m_rec_valid(m_rec_valid),
        .m_rec_data(m_rec_data),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(block_scan_out)
    );

    // Leave scan_out[5] undriven
    assign scan_out[4:0] = block_scan_out[4:0];
    assign scan_out[7:6] = block_scan_out[7:6];

endmodule
