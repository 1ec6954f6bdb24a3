// Clock gate

module bragg_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clock
);

    sg13g2_slgcp_1 u_cell (
        .CLK(clk),
        .GATE(enable),
        .SCE(test_enable),
        .GCLK(gated_clock)
    );

endmodule
