// Port register cleared from rst_n, driving the port through an AND with rst_n

module reset_arcs_case (
    clk,
    rst_n,
    scan_en,
    test_mode,
    q
);
    input clk;
    input rst_n;
    input scan_en;
    input test_mode;
    output q;

    wire toggle;
    wire state;
    wire reset_buffered;
    wire gated;

    sg13g2_inv_1 u_toggle (.A(state), .Y(toggle));
    sg13g2_dfrbpq_1 u_ready (.CLK(clk), .D(toggle), .RESET_B(rst_n), .Q(state));
    sg13g2_buf_1 u_reset_buffer (.A(rst_n), .X(reset_buffered));
    sg13g2_and2_1 u_gate (.A(state), .B(reset_buffered), .X(gated));
    sg13g2_buf_1 u_port_buffer (.A(gated), .X(q));
endmodule
