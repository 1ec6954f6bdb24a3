// Pattern word broadcast

module bragg_pattern_broadcast (
    input  logic        capture_clock,
    input  logic        broadcast_clock,
    input  logic        rst_n,
    input  logic [63:0] read_data,
    output logic [63:0] pat_word0,
    output logic [63:0] pat_word1
);

    logic [63:0] first_word;

    // Keep a bearing's first word while its second is captured
    always_ff @(posedge capture_clock or negedge rst_n) begin
        if (!rst_n) begin
            first_word <= '0;
        end else begin
            first_word <= read_data;
        end
    end

    // Load both words of the bearing for the solvers
    always_ff @(posedge broadcast_clock or negedge rst_n) begin
        if (!rst_n) begin
            pat_word0 <= '0;
            pat_word1 <= '0;
        end else begin
            pat_word0 <= first_word;
            pat_word1 <= read_data;
        end
    end

endmodule
