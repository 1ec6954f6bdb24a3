// FFT butterfly and accumulation datapath

module bragg_fft_datapath (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        transforming,
    input  logic        accumulating,
    input  logic [2:0]  phase,
    input  logic        first,
    input  logic        quadrant_operand,
    input  logic        quadrant_lane,
    input  logic        halve_round,
    input  logic [4:0]  hold_shift,
    input  logic [31:0] spec_rdata0,
    input  logic [31:0] spec_rdata1,
    input  logic [31:0] spec_rdata2,
    input  logic [31:0] cos_rdata,
    input  logic [63:0] hold_rdata0,
    input  logic [63:0] hold_rdata1,
    input  logic [63:0] hold_rdata2,
    output logic [63:0] result0,
    output logic [63:0] result1,
    output logic [63:0] result2,
    output logic        butterfly_saturated,
    output logic        bin_saturated
);

    logic [31:0] word1;
    logic [31:0] word2;
    logic [31:0] top2;

    logic signed [15:0] x1r;
    logic signed [15:0] x1i;
    logic signed [15:0] x2r;
    logic signed [15:0] x2i;
    logic signed [15:0] x3r;
    logic signed [15:0] x3i;
    logic [31:0]        x_word;
    logic [31:0]        y_word;
    logic signed [15:0] xr;
    logic signed [15:0] xi;
    logic signed [15:0] yr;
    logic signed [15:0] yi;
    logic signed [16:0] x_sum;
    logic signed [16:0] y_sum;
    logic signed [16:0] y_difference;
    logic               swap;

    logic signed [15:0] left0_next;
    logic signed [15:0] left1_next;
    logic signed [15:0] left2_next;
    logic signed [16:0] right0_next;
    logic signed [16:0] right1_next;
    logic signed [16:0] right2_next;
    logic signed [15:0] left0;
    logic signed [15:0] left1;
    logic signed [15:0] left2;
    logic signed [16:0] right0;
    logic signed [16:0] right1;
    logic signed [16:0] right2;
    logic signed [32:0] product0;
    logic signed [32:0] product1;
    logic signed [32:0] product2;
    logic signed [32:0] carry;

    logic               square_lane;
    logic               second_square_lane;
    logic               negate_first;
    logic               negate_lane0_second;
    logic               negate_lane1_second;
    logic signed [32:0] lane0_first;
    logic signed [32:0] lane1_first;
    logic signed [32:0] lane1_second;
    logic signed [32:0] round_constant;
    logic [4:0]         lane_shift;
    logic signed [32:0] lane0_sum;
    logic signed [32:0] lane1_sum;
    logic signed [32:0] lane0;
    logic signed [32:0] lane1;

    logic [31:0]        top_word;
    logic signed [17:0] top_re;
    logic signed [17:0] top_im;
    logic signed [17:0] twiddled_re;
    logic signed [17:0] twiddled_im;
    logic signed [17:0] sum_top_re;
    logic signed [17:0] sum_top_im;
    logic signed [17:0] sum_bottom_re;
    logic signed [17:0] sum_bottom_im;
    logic [16:0]        round_top_re;
    logic [16:0]        round_top_im;
    logic [16:0]        round_bottom_re;
    logic [16:0]        round_bottom_im;
    logic [31:0]        rounded_top;
    logic [31:0]        rounded_bottom;
    logic               rounded_saturated;
    logic [2:0]         antenna_saturated;

    logic signed [20:0] old0;
    logic signed [20:0] old1;
    logic [21:0]        field0;
    logic [21:0]        field1;

    // Hold the SPEC1 and SPEC2 words that the read data no longer shows
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word1 <= '0;
            word2 <= '0;
            top2 <= '0;
        end else begin
            if (phase == 3'd3 || (transforming && phase == 3'd2)) begin
                word1 <= spec_rdata1;
            end
            if (phase == 3'd3) begin
                word2 <= spec_rdata2;
            end
            if (transforming && phase == 3'd2) begin
                top2 <= spec_rdata2;
            end
        end
    end

    // Split the three antennas' words
    assign x1r = spec_rdata0[31:16];
    assign x1i = spec_rdata0[15:0];
    assign x2r = word1[31:16];
    assign x2i = word1[15:0];
    assign x3r = word2[31:16];
    assign x3i = word2[15:0];

    // Pair the bottom word with the twiddle, or one antenna with another
    always_comb begin
        if (accumulating) begin
            x_word = phase == 3'd3 ? word1 : spec_rdata0;
            y_word = phase == 3'd1 ? word1 : word2;
        end else begin
            x_word = phase == 3'd3 ? spec_rdata0 : (phase == 3'd0 ? word1 : word2);
            y_word = cos_rdata;
        end
    end

    // Form the sums for three products in place of four
    assign xr = x_word[31:16];
    assign xi = x_word[15:0];
    assign yr = y_word[31:16];
    assign yi = y_word[15:0];
    assign x_sum = 17'(xr) + 17'(xi);
    assign y_sum = 17'(yr) + 17'(yi);
    assign y_difference = 17'(yr) - 17'(yi);
    assign swap = transforming && quadrant_operand;

    // Select the multiplier operands, squares in the first two cycles of a bin
    always_comb begin
        left0_next = swap ? yi : yr;
        right0_next = x_sum;
        left1_next = xi;
        right1_next = swap ? y_sum : y_difference;
        left2_next = xr;
        right2_next = swap ? y_difference : y_sum;
        if (accumulating && phase == 3'd4) begin
            left0_next = x1r;
            right0_next = 17'(x1r);
            left1_next = x1i;
            right1_next = 17'(x1i);
            left2_next = x2r;
            right2_next = 17'(x2r);
        end
        if (accumulating && phase == 3'd0) begin
            left0_next = x2i;
            right0_next = 17'(x2i);
            left1_next = x3r;
            right1_next = 17'(x3r);
            left2_next = x3i;
            right2_next = 17'(x3i);
        end
    end

    // Register the operands and the products
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            left0 <= '0;
            left1 <= '0;
            left2 <= '0;
            right0 <= '0;
            right1 <= '0;
            right2 <= '0;
            product0 <= '0;
            product1 <= '0;
            product2 <= '0;
        end else begin
            left0 <= left0_next;
            left1 <= left1_next;
            left2 <= left2_next;
            right0 <= right0_next;
            right1 <= right1_next;
            right2 <= right2_next;
            product0 <= left0 * right0;
            product1 <= left1 * right1;
            product2 <= left2 * right2;
        end
    end

    // Keep the square that P22 takes from the first cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carry <= '0;
        end else if (accumulating && phase == 3'd1) begin
            carry <= product2;
        end
    end

    // Set the terms and signs of the two lanes
    assign square_lane = accumulating && (phase == 3'd1 || phase == 3'd2);
    assign second_square_lane = accumulating && phase == 3'd2;
    assign negate_first = transforming && quadrant_lane;
    assign negate_lane0_second = transforming ? !quadrant_lane : !square_lane;
    assign negate_lane1_second = !square_lane;
    assign lane0_first = second_square_lane ? product2 : product0;
    assign lane1_first = second_square_lane ? carry : product0;
    assign lane1_second = second_square_lane ? product0 : product2;
    assign round_constant = transforming ? 33'sd16384 : 33'sd0;
    assign lane_shift = transforming ? 5'd15 : hold_shift;

    // Sum each lane and scale it
    assign lane0_sum = (negate_first ? -lane0_first : lane0_first) + (negate_lane0_second ? -product1 : product1) + round_constant;
    assign lane1_sum = (negate_first ? -lane1_first : lane1_first) + (negate_lane1_second ? -lane1_second : lane1_second) + round_constant;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane0 <= '0;
            lane1 <= '0;
        end else begin
            lane0 <= lane0_sum >>> lane_shift;
            lane1 <= lane1_sum >>> lane_shift;
        end
    end

    // Take the top word of the antenna in turn
    assign top_word = phase == 3'd2 ? spec_rdata0 : (phase == 3'd3 ? word1 : top2);
    assign top_re = 18'(signed'(top_word[31:16]));
    assign top_im = 18'(signed'(top_word[15:0]));
    assign twiddled_re = lane0[17:0];
    assign twiddled_im = lane1[17:0];

    // Add and subtract the twiddled bottom
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_top_re <= '0;
            sum_top_im <= '0;
            sum_bottom_re <= '0;
            sum_bottom_im <= '0;
        end else begin
            sum_top_re <= top_re + twiddled_re;
            sum_top_im <= top_im + twiddled_im;
            sum_bottom_re <= top_re - twiddled_re;
            sum_bottom_im <= top_im - twiddled_im;
        end
    end

    // Halve and saturate the four sums
    assign round_top_re = round_saturate(sum_top_re, halve_round);
    assign round_top_im = round_saturate(sum_top_im, halve_round);
    assign round_bottom_re = round_saturate(sum_bottom_re, halve_round);
    assign round_bottom_im = round_saturate(sum_bottom_im, halve_round);
    assign rounded_top = {round_top_re[15:0], round_top_im[15:0]};
    assign rounded_bottom = {round_bottom_re[15:0], round_bottom_im[15:0]};
    assign rounded_saturated = round_top_re[16] | round_top_im[16] | round_bottom_re[16] | round_bottom_im[16];

    // Pick the old fields of the lanes, none in the first interval
    always_comb begin
        old0 = hold_rdata1[62:42];
        old1 = hold_rdata2[62:42];
        case (phase)
            3'd2: begin
                old0 = hold_rdata0[20:0];
            end
            3'd3: begin
                old0 = hold_rdata0[62:42];
                old1 = hold_rdata0[41:21];
            end
            3'd4: begin
                old0 = hold_rdata1[20:0];
                old1 = hold_rdata2[20:0];
            end
            3'd0: begin
                old0 = hold_rdata1[41:21];
                old1 = hold_rdata2[41:21];
            end
            default: begin
            end
        endcase
        if (first) begin
            old0 = '0;
            old1 = '0;
        end
    end

    // Accumulate and saturate the lanes
    assign field0 = accumulate(old0, lane0);
    assign field1 = accumulate(old1, lane1);

    // Store a butterfly's results for each antenna, or a bin's three holding words
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result0 <= '0;
            result1 <= '0;
            result2 <= '0;
            antenna_saturated <= '0;
            bin_saturated <= 1'b0;
        end else if (transforming) begin
            if (phase == 3'd3) begin
                result0 <= {rounded_top, rounded_bottom};
                antenna_saturated[0] <= rounded_saturated;
            end
            if (phase == 3'd0) begin
                result1 <= {rounded_top, rounded_bottom};
                antenna_saturated[1] <= rounded_saturated;
            end
            if (phase == 3'd1) begin
                result2 <= {rounded_top, rounded_bottom};
                antenna_saturated[2] <= rounded_saturated;
            end
        end else if (accumulating) begin
            case (phase)
                3'd2: begin
                    result0[20:0] <= field0[20:0];
                    bin_saturated <= field0[21];
                end
                3'd3: begin
                    result0[62:42] <= field0[20:0];
                    result0[41:21] <= field1[20:0];
                    bin_saturated <= bin_saturated | field0[21] | field1[21];
                end
                3'd4: begin
                    result1[20:0] <= field0[20:0];
                    result2[20:0] <= field1[20:0];
                    bin_saturated <= bin_saturated | field0[21] | field1[21];
                end
                3'd0: begin
                    result1[41:21] <= field0[20:0];
                    result2[41:21] <= field1[20:0];
                    bin_saturated <= bin_saturated | field0[21] | field1[21];
                end
                default: begin
                    result1[62:42] <= field0[20:0];
                    result2[62:42] <= field1[20:0];
                    bin_saturated <= bin_saturated | field0[21] | field1[21];
                end
            endcase
        end
    end

    assign butterfly_saturated = |antenna_saturated;

    // Halve with ties to even, then saturate; bit 16 flags saturation
    function automatic logic [16:0] round_saturate(input logic signed [17:0] sum, input logic halve);
        logic signed [17:0] rounded;
        logic [16:0]        result;
        rounded = halve ? (sum + $signed({17'd0, sum[1]})) >>> 1 : sum;
        if (rounded > 18'sd32767) begin
            result = {1'b1, 16'h7FFF};
        end else if (rounded < -18'sd32768) begin
            result = {1'b1, 16'h8000};
        end else begin
            result = {1'b0, rounded[15:0]};
        end
        return result;
    endfunction

    // Add a lane to an old field and saturate; bit 21 flags saturation
    function automatic logic [21:0] accumulate(input logic signed [20:0] old, input logic signed [32:0] lane);
        logic signed [33:0] total;
        logic [21:0]        result;
        total = 34'(old) + 34'(lane);
        if (total > 34'sd1048575) begin
            result = {1'b1, 21'h0FFFFF};
        end else if (total < -34'sd1048576) begin
            result = {1'b1, 21'h100000};
        end else begin
            result = {1'b0, total[20:0]};
        end
        return result;
    endfunction

endmodule
