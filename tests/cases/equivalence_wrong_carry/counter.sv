// Two-bit counter

module counter (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       enable,
    input  logic       test_mode,
    output logic [1:0] count
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 2'd0;
        end else if (enable) begin
            count <= count + 2'd1;
        end
    end

endmodule
