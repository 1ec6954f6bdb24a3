// SRAM enable register cleared from rst_n, macro on an unconstrained clock

module reset_arcs_case (
    clk,
    rst_n,
    scan_en,
    test_mode,
    sram_clk,
    q
);
    input clk;
    input rst_n;
    input scan_en;
    input test_mode;
    input sram_clk;
    output q;

    wire enable;
    wire toggle;
    wire [31:0] dout;

    // Clear the enable register from rst_n
    sg13g2_inv_1 u_toggle (.A(enable), .Y(toggle));
    sg13g2_dfrbpq_1 u_enable (.CLK(clk), .D(toggle), .RESET_B(rst_n), .Q(enable));

    // Clock the macro from a port without a clock
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK(sram_clk),
        .A_MEN(enable),
        .A_WEN(1'b0),
        .A_REN(enable),
        .A_ADDR(8'b0),
        .A_DIN(32'b0),
        .A_DLY(1'b1),
        .A_DOUT(dout),
        .A_BM(32'hffffffff),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'b0),
        .A_BIST_DIN(32'b0),
        .A_BIST_BM(32'b0)
    );

    assign q = dout[0];
endmodule
