// Search unit's proof set-up

module search_reset_start (
    input logic clk,
    input logic rst_n
);

    logic started = 1'b0;

    // Start the proof in reset
    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

endmodule

bind bragg_search search_reset_start u_reset_start (.clk(clk), .rst_n(rst_n));
