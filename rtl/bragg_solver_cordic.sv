// Solver CORDIC

module bragg_solver_cordic (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic               step,
    input  logic               vectoring,
    input  logic               negate,
    input  logic [1:0]         angle_mode,
    input  logic signed [27:0] x_in,
    input  logic signed [27:0] y_in,
    output logic signed [17:0] x_factor,
    output logic signed [17:0] y_factor
);

    localparam logic [1:0] ANGLE_CLEAR = 2'd0;
    localparam logic [1:0] ANGLE_KEEP = 2'd1;

    logic signed [27:0] x;
    logic signed [27:0] y;
    logic signed [19:0] z;
    logic [3:0]         turn;

    logic signed [27:0] x_shifted;
    logic signed [27:0] y_shifted;
    logic               counterclockwise;
    logic signed [19:0] arctangent;
    logic signed [27:0] x_base;
    logic signed [27:0] x_addend;
    logic               x_subtract;
    logic signed [27:0] y_base;
    logic signed [27:0] y_addend;
    logic               y_subtract;
    logic signed [27:0] x_next;
    logic signed [27:0] y_next;
    logic signed [19:0] z_start;
    logic signed [19:0] z_next;
    logic signed [27:0] x_rounded;
    logic signed [27:0] y_rounded;

    // Micro-rotation angles, round(2^18 atan(2^-i))
    always_comb begin
        case (turn)
            4'd0: arctangent = 20'sd205887;
            4'd1: arctangent = 20'sd121542;
            4'd2: arctangent = 20'sd64220;
            4'd3: arctangent = 20'sd32599;
            4'd4: arctangent = 20'sd16363;
            4'd5: arctangent = 20'sd8189;
            4'd6: arctangent = 20'sd4096;
            4'd7: arctangent = 20'sd2048;
            4'd8: arctangent = 20'sd1024;
            4'd9: arctangent = 20'sd512;
            4'd10: arctangent = 20'sd256;
            4'd11: arctangent = 20'sd128;
            4'd12: arctangent = 20'sd64;
            4'd13: arctangent = 20'sd32;
            4'd14: arctangent = 20'sd16;
            default: arctangent = 20'sd8;
        endcase
    end

    assign x_shifted = x >>> turn;
    assign y_shifted = y >>> turn;
    assign counterclockwise = vectoring ? y[27] : ~z[19];

    // A start loads zero plus or minus the start vector through the same adders
    assign x_base = start ? 28'sd0 : x;
    assign x_addend = start ? x_in : y_shifted;
    assign x_subtract = start ? negate : counterclockwise;
    assign y_base = start ? 28'sd0 : y;
    assign y_addend = start ? y_in : x_shifted;
    assign y_subtract = start ? negate : ~counterclockwise;
    assign x_next = x_subtract ? x_base - x_addend : x_base + x_addend;
    assign y_next = y_subtract ? y_base - y_addend : y_base + y_addend;

    always_comb begin
        case (angle_mode)
            ANGLE_CLEAR: z_start = 20'sd0;
            ANGLE_KEEP: z_start = z;
            default: z_start = z >>> 1;
        endcase
    end

    assign z_next = counterclockwise ? z - arctangent : z + arctangent;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x <= '0;
            y <= '0;
            z <= '0;
            turn <= '0;
        end else if (start) begin
            x <= x_next;
            y <= y_next;
            z <= z_start;
            turn <= '0;
        end else if (step) begin
            x <= x_next;
            y <= y_next;
            z <= z_next;
            turn <= turn + 4'd1;
        end
    end

    // Round to 16 fraction bits
    assign x_rounded = x + 28'sd128;
    assign y_rounded = y + 28'sd128;
    assign x_factor = x_rounded[25:8];
    assign y_factor = y_rounded[25:8];

endmodule
