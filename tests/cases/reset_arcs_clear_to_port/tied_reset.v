// Port register without a clear, loaded through an AND with rst_n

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
    wire next;
    wire high;

    sg13g2_tiehi u_high (.L_HI(high));
    sg13g2_inv_1 u_toggle (.A(q), .Y(toggle));
    sg13g2_and2_1 u_hold (.A(rst_n), .B(toggle), .X(next));
    sg13g2_dfrbpq_1 u_port (.CLK(clk), .D(next), .RESET_B(high), .Q(q));
endmodule
