// Solver stand-in for the control bench

module solver_stub #(
    parameter int INDEX = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        slot_start,
    input  logic        bin_valid,
    input  logic        hold_load,
    input  logic [63:0] hold_word1,
    input  logic [63:0] hold_word2,
    input  logic        pat_valid,
    input  logic [63:0] pat_word0,
    input  logic [63:0] pat_word1,
    output logic        busy,
    output logic        result_valid,
    output logic [1:0]  result_sources,
    output logic [8:0]  result_bearing1,
    output logic [8:0]  result_bearing2
);

    int count;
    int loads;
    int bearing;

    // Answer with fields of the holding words, and check the pattern stream
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            result_valid <= 1'b0;
            result_sources <= '0;
            result_bearing1 <= '0;
            result_bearing2 <= '0;
            count <= 0;
            loads <= 0;
            bearing <= 0;
        end else if (slot_start) begin
            busy <= bin_valid;
            result_valid <= 1'b0;
            count <= 1;
            loads <= 0;
            bearing <= 0;
        end else if (busy) begin
            count <= count + 1;
            if (hold_load) begin
                if (count != INDEX + 3) begin
                    $error("solver %0d: holding words in slot cycle %0d", INDEX, count);
                end
                loads <= loads + 1;
                result_sources <= hold_word1[9] ? 2'd2 : 2'd1;
                result_bearing1 <= hold_word1[8:0];
                result_bearing2 <= hold_word2[8:0];
            end
            if (pat_valid) begin
                if (count != 2051 + 4 * bearing || pat_word0[8:0] != 9'(bearing) || pat_word1 != ~pat_word0) begin
                    $error("solver %0d: bearing %0d in slot cycle %0d with %016h", INDEX, bearing, count, pat_word0);
                end
                bearing <= bearing + 1;
            end
            if (count == 3989) begin
                if (loads != 1 || bearing != 360) begin
                    $error("solver %0d: %0d loads and %0d bearings in the slot", INDEX, loads, bearing);
                end
                busy <= 1'b0;
                result_valid <= 1'b1;
            end
        end
    end

endmodule
