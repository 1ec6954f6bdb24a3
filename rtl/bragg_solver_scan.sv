// Solver bearing scan

module bragg_solver_scan (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               clear,
    input  logic               two,
    input  logic               value_valid,
    input  logic signed [23:0] value,
    output logic               ending,
    output logic               result_valid,
    output logic [1:0]         result_sources,
    output logic [8:0]         result_bearing1,
    output logic [8:0]         result_bearing2
);

    localparam logic [1:0] STREAM = 2'd0;
    localparam logic [1:0] LAST = 2'd1;
    localparam logic [1:0] FIRST = 2'd2;
    localparam logic [1:0] RESULT = 2'd3;
    localparam logic signed [23:0] EMPTY = 24'sh7FFFFF;

    logic [1:0]         phase;
    logic [8:0]         bearing;
    logic signed [23:0] previous;
    logic signed [23:0] first_value;
    logic               falling;
    logic               first_rises;
    logic signed [23:0] best1_value;
    logic [8:0]         best1_bearing;
    logic signed [23:0] best2_value;
    logic [8:0]         best2_bearing;
    logic signed [23:0] lowest_value;
    logic [8:0]         lowest_bearing;

    logic               streaming;
    logic               wrapping;
    logic               at_first;
    logic               advance;
    logic signed [23:0] newer;
    logic               below_previous;
    logic               candidate;
    logic [8:0]         candidate_bearing;
    logic               beats_best1;
    logic               beats_best2;
    logic               two_found;

    assign streaming = (phase == STREAM) & value_valid;
    assign wrapping = phase == LAST;
    assign at_first = phase == FIRST;
    assign advance = streaming | wrapping;

    // Bearing b - 1 is a local minimum once Q(b) is known; bearing 359 waits for Q(0)
    assign newer = wrapping ? first_value : value;
    assign below_previous = newer < previous;
    assign candidate = at_first ? falling & first_rises : advance & (bearing >= 9'd2) & falling & ~below_previous;
    assign candidate_bearing = at_first ? 9'd0 : bearing - 9'd1;

    // Bearing 0 comes last but ranks first among equal values
    assign beats_best1 = at_first ? previous <= best1_value : previous < best1_value;
    assign beats_best2 = at_first ? previous <= best2_value : previous < best2_value;

    assign two_found = two & (best2_value != EMPTY);
    assign ending = at_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= STREAM;
            bearing <= '0;
            previous <= '0;
            first_value <= '0;
            falling <= 1'b0;
            first_rises <= 1'b0;
        end else if (clear) begin
            phase <= STREAM;
            bearing <= '0;
        end else begin
            if (advance) begin
                previous <= newer;
                falling <= below_previous;
                bearing <= bearing + 9'd1;
            end
            if (streaming & (bearing == 9'd0)) begin
                first_value <= value;
            end
            if (streaming & (bearing == 9'd1)) begin
                first_rises <= ~below_previous;
            end
            if (streaming & (bearing == 9'd359)) begin
                phase <= LAST;
            end
            if (wrapping) begin
                phase <= FIRST;
            end
            if (at_first) begin
                phase <= RESULT;
            end
        end
    end

    // Two deepest local minima and the first smallest value
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best1_value <= EMPTY;
            best1_bearing <= '0;
            best2_value <= EMPTY;
            best2_bearing <= '0;
            lowest_value <= EMPTY;
            lowest_bearing <= '0;
        end else if (clear) begin
            best1_value <= EMPTY;
            best2_value <= EMPTY;
            lowest_value <= EMPTY;
        end else begin
            if (candidate & beats_best1) begin
                best1_value <= previous;
                best1_bearing <= candidate_bearing;
                best2_value <= best1_value;
                best2_bearing <= best1_bearing;
            end else if (candidate & beats_best2) begin
                best2_value <= previous;
                best2_bearing <= candidate_bearing;
            end
            if (streaming & (value < lowest_value)) begin
                lowest_value <= value;
                lowest_bearing <= bearing;
            end
        end
    end

    // Result, held until the next slot
    assign result_valid = phase == RESULT;
    assign result_sources = !result_valid ? 2'd0 : (two_found ? 2'd2 : 2'd1);
    assign result_bearing1 = !result_valid ? 9'd0 : (two_found ? best1_bearing : lowest_bearing);
    assign result_bearing2 = (result_valid & two_found) ? best2_bearing : 9'd0;

endmodule
