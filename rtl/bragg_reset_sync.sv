// Reset synchronizer

module bragg_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic reset_n
);

    logic first_q;
    logic second_q;

    // Assert at once, release on the second edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_q <= 1'b0;
            second_q <= 1'b0;
        end else begin
            first_q <= 1'b1;
            second_q <= first_q;
        end
    end

    // Let the tester drive the reset in scan test
    assign reset_n = test_mode ? rst_n : second_q;

endmodule
