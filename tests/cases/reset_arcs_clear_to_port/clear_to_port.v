// Port register cleared from rst_n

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

    sg13g2_inv_1 u_toggle (.A(q), .Y(toggle));
    sg13g2_dfrbpq_1 u_port (.CLK(clk), .D(toggle), .RESET_B(rst_n), .Q(q));
endmodule
