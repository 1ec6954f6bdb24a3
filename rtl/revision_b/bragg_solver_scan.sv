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

    localparam logic [2:0] STREAM = 3'd0;
    localparam logic [2:0] LAST = 3'd1;
    localparam logic [2:0] FIRST = 3'd2;
    localparam logic [2:0] SETTLE = 3'd3;
    localparam logic [2:0] RESULT = 3'd4;
    localparam logic signed [23:0] EMPTY = 24'sh7FFFFF;
    localparam logic signed [9:0] SUPPRESSION = 10'sd10;
    localparam logic signed [9:0] WRAP = 10'sd350;

    logic [2:0]         phase;
    logic [8:0]         bearing;
    logic signed [23:0] previous;
    logic signed [23:0] first_value;
    logic               falling;
    logic [8:0]         run_start;
    logic               first_run;
    logic [8:0]         first_end;
    logic               first_rises;
    logic               held;
    logic signed [23:0] held_value;
    logic [8:0]         held_bearing;
    logic               best1_kept;
    logic signed [23:0] best1_value;
    logic [8:0]         best1_bearing;
    logic               best2_kept;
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
    logic               equal_previous;
    logic               above_previous;
    logic               candidate;
    logic [8:0]         candidate_end;
    logic [9:0]         run_span;
    logic [9:0]         run_middle;
    logic [8:0]         candidate_bearing;
    logic signed [9:0]  apart1;
    logic signed [9:0]  apart2;
    logic               near1;
    logic               near2;
    logic               beats_best1;
    logic               beats_best2;
    logic               accept;
    logic               take1;
    logic               take2;
    logic               two_found;

    assign streaming = (phase == STREAM) & value_valid;
    assign wrapping = phase == LAST;
    assign at_first = phase == FIRST;
    assign advance = streaming | wrapping;

    // A run of equal values that the values fell into is one local minimum once a larger value follows.
    // Bearing 359 waits for Q(0), and the run that holds bearing 0 is judged after it.
    assign newer = wrapping ? first_value : value;
    assign below_previous = newer < previous;
    assign equal_previous = newer == previous;
    assign above_previous = ~below_previous & ~equal_previous;
    assign candidate = at_first ? falling & first_rises : advance & (bearing >= 9'd2) & falling & above_previous;

    // Place the minimum at the middle bearing of its run, the earlier of two
    // The run that holds bearing 0 may start before 359, so its span is counted across the wrap.
    assign candidate_end = at_first ? first_end : bearing - 9'd1;
    assign run_span = {1'b0, candidate_end} - {1'b0, run_start} + ((at_first & (run_start != 9'd0)) ? 10'd360 : 10'd0);
    assign run_middle = {1'b0, run_start} + {1'b0, run_span[9:1]};
    assign candidate_bearing = (run_middle >= 10'd360) ? 9'(run_middle - 10'd360) : run_middle[8:0];

    // Circular distance to each kept minimum
    assign apart1 = signed'({1'b0, held_bearing}) - signed'({1'b0, best1_bearing});
    assign apart2 = signed'({1'b0, held_bearing}) - signed'({1'b0, best2_bearing});
    assign near1 = best1_kept & (((apart1 >= -SUPPRESSION) & (apart1 <= SUPPRESSION)) | (apart1 >= WRAP) | (apart1 <= -WRAP));
    assign near2 = best2_kept & (((apart2 >= -SUPPRESSION) & (apart2 <= SUPPRESSION)) | (apart2 >= WRAP) | (apart2 <= -WRAP));

    // Rank by value, then bearing
    assign beats_best1 = ~best1_kept | (signed'({held_value, held_bearing}) < signed'({best1_value, best1_bearing}));
    assign beats_best2 = ~best2_kept | (signed'({held_value, held_bearing}) < signed'({best2_value, best2_bearing}));

    // A nearby kept minimum that ranks first suppresses the held one
    assign accept = held & ~(near1 & ~beats_best1) & ~(near2 & ~beats_best2);
    assign take1 = accept & beats_best1;
    assign take2 = accept & ~beats_best1 & beats_best2;

    assign two_found = two & best2_kept;
    assign ending = phase == SETTLE;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= STREAM;
            bearing <= '0;
            previous <= '0;
            first_value <= '0;
            falling <= 1'b0;
            run_start <= '0;
            first_run <= 1'b0;
            first_end <= '0;
            first_rises <= 1'b0;
        end else if (clear) begin
            phase <= STREAM;
            bearing <= '0;
        end else begin
            if (advance) begin
                previous <= newer;
                falling <= below_previous | (falling & equal_previous);
                bearing <= bearing + 9'd1;
            end
            if (advance & below_previous) begin
                run_start <= wrapping ? 9'd0 : bearing;
            end
            // Bearing 0 starts the first run, whose end is judged after the wrap
            if (streaming & (bearing == 9'd0)) begin
                first_value <= value;
                falling <= 1'b0;
                first_run <= 1'b1;
                first_end <= '0;
                first_rises <= 1'b0;
            end
            if (streaming & (bearing != 9'd0) & first_run) begin
                if (equal_previous) begin
                    first_end <= bearing;
                end else begin
                    first_run <= 1'b0;
                    first_rises <= above_previous;
                end
            end
            if (streaming & (bearing == 9'd359)) begin
                phase <= LAST;
            end
            if (wrapping) begin
                phase <= FIRST;
            end
            if (at_first) begin
                phase <= SETTLE;
            end
            if (phase == SETTLE) begin
                phase <= RESULT;
            end
        end
    end

    // Local minimum waiting for suppression
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= 1'b0;
            held_value <= '0;
            held_bearing <= '0;
        end else if (clear) begin
            held <= 1'b0;
        end else begin
            held <= candidate;
            if (candidate) begin
                held_value <= previous;
                held_bearing <= candidate_bearing;
            end
        end
    end

    // Two deepest minima apart by more than the suppression distance, and the first smallest value
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best1_kept <= 1'b0;
            best1_value <= '0;
            best1_bearing <= '0;
            best2_kept <= 1'b0;
            best2_value <= '0;
            best2_bearing <= '0;
            lowest_value <= EMPTY;
            lowest_bearing <= '0;
        end else if (clear) begin
            best1_kept <= 1'b0;
            best2_kept <= 1'b0;
            lowest_value <= EMPTY;
        end else begin
            if (take1) begin
                best1_kept <= 1'b1;
                best1_value <= held_value;
                best1_bearing <= held_bearing;
            end
            if (take1 & ~near1) begin
                best2_kept <= best1_kept;
                best2_value <= best1_value;
                best2_bearing <= best1_bearing;
            end else if (take2) begin
                best2_kept <= 1'b1;
                best2_value <= held_value;
                best2_bearing <= held_bearing;
            end else if (take1) begin
                best2_kept <= best2_kept & ~near2;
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
    assign result_bearing1 = !result_valid ? 9'd0 : ((two & best1_kept) ? best1_bearing : lowest_bearing);
    assign result_bearing2 = (result_valid & two_found) ? best2_bearing : 9'd0;

endmodule
