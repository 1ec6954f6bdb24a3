// MUSIC solver, revision C

module bragg_solver (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        test_mode,
    input  logic        slot_start,
    input  logic        bin_valid,
    input  logic        hold_load,
    input  logic [63:0] hold_word0,
    input  logic [63:0] hold_word1,
    input  logic [63:0] hold_word2,
    input  logic        pat_valid,
    input  logic [63:0] pat_word0,
    input  logic [63:0] pat_word1,
    input  logic [7:0]  cfg_source_ratio,
    output logic        busy,
    output logic        result_valid,
    output logic [1:0]  result_sources,
    output logic [8:0]  result_bearing1,
    output logic [8:0]  result_bearing2
);

    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] LOAD = 3'd1;
    localparam logic [2:0] NORMALIZE = 3'd2;
    localparam logic [2:0] ROTATE = 3'd3;
    localparam logic [2:0] PROJECT = 3'd4;
    localparam logic [2:0] SCAN = 3'd5;

    localparam logic [6:0] NORMALIZE_LAST = 7'd19;
    localparam logic [6:0] ROTATE_LAST = 7'd97;
    localparam logic [6:0] PROJECT_LAST = 7'd36;
    localparam logic signed [27:0] UNIT_START = 28'sd10188014;

    // Operand codes: A 0-17 eigenvectors, 18-26 covariance, 27 temporary, 28 zero
    localparam logic [4:0] A_TEMP = 5'd27;
    localparam logic [4:0] A_ZERO = 5'd28;
    localparam logic [3:0] B_PHASE_COS = 4'd0;
    localparam logic [3:0] B_PHASE_SIN = 4'd1;
    localparam logic [3:0] B_COS = 4'd2;
    localparam logic [3:0] B_SIN = 4'd3;
    localparam logic [3:0] B_ONE = 4'd4;
    localparam logic [3:0] B_RATIO = 4'd5;
    localparam logic [3:0] B_PATTERN = 4'd6;
    localparam logic [3:0] B_CROSS = 4'd10;
    localparam logic [3:0] B_ZERO = 4'd15;
    localparam logic [1:0] BASE_ZERO = 2'd0;
    localparam logic [1:0] BASE_HALF = 2'd1;
    localparam logic [1:0] BASE_IDENTITY = 2'd2;
    localparam logic [1:0] BASE_ACC = 2'd3;

    // Destination codes: 1-9 covariance, 32-49 eigenvectors
    localparam logic [5:0] D_NONE = 6'd0;
    localparam logic [5:0] D_TEMP = 6'd10;
    localparam logic [5:0] D_FACTOR = 6'd11;
    localparam logic [5:0] D_LESS01 = 6'd15;
    localparam logic [5:0] D_LESS02 = 6'd16;
    localparam logic [5:0] D_LESS12 = 6'd17;
    localparam logic [5:0] D_TWO = 6'd18;
    localparam logic [5:0] D_SCAN = 6'd19;
    localparam logic [5:0] D_FLOOR = 6'd20;
    localparam logic [5:0] D_PART_RE = 6'd21;
    localparam logic [5:0] D_PART_IM = 6'd22;

    localparam logic [1:0] ANGLE_CLEAR = 2'd0;
    localparam logic [1:0] ANGLE_KEEP = 2'd1;
    localparam logic [1:0] ANGLE_HALVE = 2'd2;

    function automatic logic [27:0] op(
        input logic [4:0] a1, input logic [3:0] b1, input logic n1,
        input logic [4:0] a2, input logic [3:0] b2, input logic n2,
        input logic [1:0] base, input logic [5:0] dest);
        return {a1, b1, n1, a2, b2, n2, base, dest};
    endfunction

    function automatic logic [4:0] a_cov(input logic [3:0] index);
        return 5'd18 + 5'(index);
    endfunction

    function automatic logic [4:0] a_vec(input logic [1:0] row, input logic [1:0] column, input logic part);
        return 5'(6 * row) + 5'(2 * column) + 5'(part);
    endfunction

    function automatic logic [5:0] d_cov(input logic [3:0] index);
        return 6'd1 + 6'(index);
    endfunction

    function automatic logic [5:0] d_vec(input logic [1:0] row, input logic [1:0] column, input logic part);
        return 6'd32 + 6'(6 * row) + 6'(2 * column) + 6'(part);
    endfunction

    logic [2:0]         state;
    logic [6:0]         step;
    logic [1:0]         pair;
    logic [2:0]         sweep;
    logic               flip;
    logic [1:0]         quarter;

    logic signed [23:0] cov [9];
    logic signed [17:0] vec [18];
    logic signed [23:0] temp;
    logic signed [17:0] factor [4];
    logic               less01;
    logic               less02;
    logic               less12;
    logic               two;

    logic [27:0]        issue;
    logic               live;
    logic               acc_read;
    logic [4:0]         a1_code;
    logic [3:0]         b1_code;
    logic               negate1;
    logic [4:0]         a2_code;
    logic [3:0]         b2_code;
    logic               negate2;
    logic [1:0]         base;
    logic [5:0]         dest;
    logic [5:0]         dest_operand;
    logic [5:0]         dest_product;
    logic [5:0]         dest_acc;

    logic signed [23:0] a_source [32];
    logic signed [17:0] b1_source [16];
    logic signed [17:0] b2_source [16];
    logic signed [23:0] a1;
    logic signed [23:0] a2;
    logic signed [17:0] b1;
    logic signed [17:0] b2;
    logic signed [41:0] acc;
    logic signed [23:0] wide;
    logic signed [17:0] narrow;

    logic [1:0]         column_p;
    logic [1:0]         column_q;
    logic [3:0]         index_w;
    logic [3:0]         index_e;
    logic [3:0]         index_f;
    logic               element_after;
    logic               third_flip;
    logic [1:0]         rank_first;
    logic [1:0]         rank_middle;
    logic [1:0]         rank_last;
    logic [1:0]         column_u;

    logic               take_hold;
    logic               all_fit;
    logic               shift_left;
    logic signed [23:0] field [9];

    logic               cordic_start;
    logic               cordic_step;
    logic               cordic_vectoring;
    logic               cordic_negate;
    logic [1:0]         angle_mode;
    logic signed [27:0] cordic_x;
    logic signed [27:0] cordic_y;
    logic signed [17:0] x_factor;
    logic signed [17:0] y_factor;
    logic signed [23:0] w_re;
    logic signed [23:0] w_im;

    logic               scan_ending;
    logic signed [18:0] part_offset;
    logic signed [41:0] part_sum;
    logic signed [18:0] part;
    logic signed [37:0] part_square;
    logic [22:0]        square_re;
    logic [23:0]        value_two;
    logic               value_two_valid;
    logic               scan_value_valid;

    logic               jacobi_enable;
    logic               jacobi_clock;
    logic               rotation_enable;
    logic               rotation_clock;
    logic               scan_enable;
    logic               scan_clock;
    logic               jacobi_dest;
    logic               factor_load;

    // Rotation pair (1,2), (1,3), (2,3) and its third row
    assign column_p = (pair == 2'd2) ? 2'd1 : 2'd0;
    assign column_q = (pair == 2'd0) ? 2'd1 : 2'd2;
    assign index_w = 4'd3 + {1'b0, pair, 1'b0};
    assign index_e = (pair == 2'd2) ? 4'd5 : 4'd7;
    assign index_f = (pair == 2'd0) ? 4'd5 : 4'd3;
    assign element_after = pair == 2'd0;
    assign third_flip = pair == 2'd1;

    always_comb begin
        case (pair)
            2'd0: begin
                w_re = cov[3];
                w_im = cov[4];
            end
            2'd1: begin
                w_re = cov[5];
                w_im = cov[6];
            end
            default: begin
                w_re = cov[7];
                w_im = cov[8];
            end
        endcase
    end

    // Eigenvalue ranking, lower index first among equals
    assign rank_first = (~less01 & ~less02) ? 2'd0 : ((less01 & ~less12) ? 2'd1 : 2'd2);
    assign rank_last = (~less02 & ~less12) ? 2'd2 : ((~less01 & less12) ? 2'd1 : 2'd0);
    assign rank_middle = 2'd3 - rank_first - rank_last;
    assign column_u = two ? rank_last : rank_first;

    // Operation issued in this cycle
    always_comb begin
        issue = op(A_ZERO, B_ZERO, 1'b0, A_ZERO, B_ZERO, 1'b0, BASE_ZERO, D_NONE);
        if (state == ROTATE) begin
            case (step)
                // Phase applied to the pair
                7'd35: issue = op(a_cov(index_w), B_PHASE_COS, 1'b0, a_cov(index_w + 4'd1), B_PHASE_SIN, 1'b0, BASE_HALF, d_cov(index_w));
                7'd36: issue = op(a_cov(index_w + 4'd1), B_PHASE_COS, 1'b0, a_cov(index_w), B_PHASE_SIN, 1'b1, BASE_HALF, d_cov(index_w + 4'd1));
                7'd37: issue = op(a_cov(4'(column_p)), B_ONE, 1'b0, a_cov(4'(column_q)), B_ONE, 1'b1, BASE_ZERO, D_NONE);
                7'd38: issue = op(a_cov(4'(column_q)), B_PHASE_COS, 1'b0, A_ZERO, B_ZERO, 1'b0, BASE_HALF, D_TEMP);
                7'd39: issue = op(a_cov(4'(column_q)), B_PHASE_SIN, 1'b0, A_ZERO, B_ZERO, 1'b0, BASE_HALF, d_cov(4'(column_q)));
                // Phase applied to Rkq and to column q of V
                7'd40: issue = op(a_cov(index_e), B_PHASE_COS, 1'b0, a_cov(index_e + 4'd1), B_PHASE_SIN, element_after, BASE_HALF, d_cov(index_e));
                7'd41: issue = op(a_cov(index_e + 4'd1), B_PHASE_COS, 1'b0, a_cov(index_e), B_PHASE_SIN, ~element_after, BASE_HALF, d_cov(index_e + 4'd1));
                7'd42: issue = op(a_vec(2'd0, column_q, 1'b0), B_PHASE_COS, 1'b0, a_vec(2'd0, column_q, 1'b1), B_PHASE_SIN, 1'b0, BASE_HALF, d_vec(2'd0, column_q, 1'b0));
                7'd43: issue = op(a_vec(2'd0, column_q, 1'b1), B_PHASE_COS, 1'b0, a_vec(2'd0, column_q, 1'b0), B_PHASE_SIN, 1'b1, BASE_HALF, d_vec(2'd0, column_q, 1'b1));
                7'd44: issue = op(a_vec(2'd1, column_q, 1'b0), B_PHASE_COS, 1'b0, a_vec(2'd1, column_q, 1'b1), B_PHASE_SIN, 1'b0, BASE_HALF, d_vec(2'd1, column_q, 1'b0));
                7'd45: issue = op(a_vec(2'd1, column_q, 1'b1), B_PHASE_COS, 1'b0, a_vec(2'd1, column_q, 1'b0), B_PHASE_SIN, 1'b1, BASE_HALF, d_vec(2'd1, column_q, 1'b1));
                7'd46: issue = op(a_vec(2'd2, column_q, 1'b0), B_PHASE_COS, 1'b0, a_vec(2'd2, column_q, 1'b1), B_PHASE_SIN, 1'b0, BASE_HALF, d_vec(2'd2, column_q, 1'b0));
                7'd47: issue = op(a_vec(2'd2, column_q, 1'b1), B_PHASE_COS, 1'b0, a_vec(2'd2, column_q, 1'b0), B_PHASE_SIN, 1'b1, BASE_HALF, d_vec(2'd2, column_q, 1'b1));
                7'd48: issue = op(A_TEMP, B_PHASE_COS, 1'b0, a_cov(4'(column_q)), B_PHASE_SIN, 1'b0, BASE_HALF, d_cov(4'(column_q)));
                // Pair rows
                7'd75: issue = op(a_cov(4'(column_p)), B_COS, 1'b0, a_cov(index_w), B_SIN, 1'b0, BASE_HALF, d_cov(4'(column_p)));
                7'd76: issue = op(a_cov(index_w), B_COS, 1'b0, a_cov(4'(column_q)), B_SIN, 1'b0, BASE_HALF, d_cov(index_w));
                7'd77: issue = op(a_cov(4'(column_p)), B_SIN, 1'b1, a_cov(index_w), B_COS, 1'b0, BASE_HALF, D_TEMP);
                7'd78: issue = op(a_cov(index_w), B_SIN, 1'b1, a_cov(4'(column_q)), B_COS, 1'b0, BASE_HALF, d_cov(4'(column_q)));
                // Third row
                7'd79: issue = op(a_cov(index_f), B_COS, 1'b0, a_cov(index_e), B_SIN, 1'b0, BASE_HALF, d_cov(index_f));
                7'd80: issue = op(a_cov(index_f + 4'd1), B_COS, 1'b0, a_cov(index_e + 4'd1), B_SIN, third_flip, BASE_HALF, d_cov(index_f + 4'd1));
                7'd81: issue = op(a_cov(index_f), B_SIN, 1'b1, a_cov(index_e), B_COS, 1'b0, BASE_HALF, d_cov(index_e));
                7'd82: issue = op(a_cov(index_f + 4'd1), B_SIN, ~third_flip, a_cov(index_e + 4'd1), B_COS, 1'b0, BASE_HALF, d_cov(index_e + 4'd1));
                // Pair columns
                7'd83: issue = op(a_cov(4'(column_p)), B_COS, 1'b0, a_cov(index_w), B_SIN, 1'b0, BASE_HALF, d_cov(4'(column_p)));
                7'd84: issue = op(a_cov(4'(column_p)), B_SIN, 1'b1, a_cov(index_w), B_COS, 1'b0, BASE_HALF, d_cov(index_w));
                7'd85: issue = op(A_TEMP, B_SIN, 1'b1, a_cov(4'(column_q)), B_COS, 1'b0, BASE_HALF, d_cov(4'(column_q)));
                // Eigenvector columns p and q
                7'd86: issue = op(a_vec(2'd0, column_p, 1'b0), B_COS, 1'b0, a_vec(2'd0, column_q, 1'b0), B_SIN, 1'b0, BASE_HALF, d_vec(2'd0, column_p, 1'b0));
                7'd87: issue = op(a_vec(2'd0, column_p, 1'b0), B_SIN, 1'b1, a_vec(2'd0, column_q, 1'b0), B_COS, 1'b0, BASE_HALF, d_vec(2'd0, column_q, 1'b0));
                7'd88: issue = op(a_vec(2'd0, column_p, 1'b1), B_COS, 1'b0, a_vec(2'd0, column_q, 1'b1), B_SIN, 1'b0, BASE_HALF, d_vec(2'd0, column_p, 1'b1));
                7'd89: issue = op(a_vec(2'd0, column_p, 1'b1), B_SIN, 1'b1, a_vec(2'd0, column_q, 1'b1), B_COS, 1'b0, BASE_HALF, d_vec(2'd0, column_q, 1'b1));
                7'd90: issue = op(a_vec(2'd1, column_p, 1'b0), B_COS, 1'b0, a_vec(2'd1, column_q, 1'b0), B_SIN, 1'b0, BASE_HALF, d_vec(2'd1, column_p, 1'b0));
                7'd91: issue = op(a_vec(2'd1, column_p, 1'b0), B_SIN, 1'b1, a_vec(2'd1, column_q, 1'b0), B_COS, 1'b0, BASE_HALF, d_vec(2'd1, column_q, 1'b0));
                7'd92: issue = op(a_vec(2'd1, column_p, 1'b1), B_COS, 1'b0, a_vec(2'd1, column_q, 1'b1), B_SIN, 1'b0, BASE_HALF, d_vec(2'd1, column_p, 1'b1));
                7'd93: issue = op(a_vec(2'd1, column_p, 1'b1), B_SIN, 1'b1, a_vec(2'd1, column_q, 1'b1), B_COS, 1'b0, BASE_HALF, d_vec(2'd1, column_q, 1'b1));
                7'd94: issue = op(a_vec(2'd2, column_p, 1'b0), B_COS, 1'b0, a_vec(2'd2, column_q, 1'b0), B_SIN, 1'b0, BASE_HALF, d_vec(2'd2, column_p, 1'b0));
                7'd95: issue = op(a_vec(2'd2, column_p, 1'b0), B_SIN, 1'b1, a_vec(2'd2, column_q, 1'b0), B_COS, 1'b0, BASE_HALF, d_vec(2'd2, column_q, 1'b0));
                7'd96: issue = op(a_vec(2'd2, column_p, 1'b1), B_COS, 1'b0, a_vec(2'd2, column_q, 1'b1), B_SIN, 1'b0, BASE_HALF, d_vec(2'd2, column_p, 1'b1));
                7'd97: issue = op(a_vec(2'd2, column_p, 1'b1), B_SIN, 1'b1, a_vec(2'd2, column_q, 1'b1), B_COS, 1'b0, BASE_HALF, d_vec(2'd2, column_q, 1'b1));
                default: ;
            endcase
        end else if (state == PROJECT) begin
            case (step)
                // Eigenvalue comparisons and the source count
                7'd0: issue = op(a_cov(4'd0), B_ONE, 1'b0, a_cov(4'd1), B_ONE, 1'b1, BASE_ZERO, D_LESS01);
                7'd1: issue = op(a_cov(4'd0), B_ONE, 1'b0, a_cov(4'd2), B_ONE, 1'b1, BASE_ZERO, D_LESS02);
                7'd2: issue = op(a_cov(4'd1), B_ONE, 1'b0, a_cov(4'd2), B_ONE, 1'b1, BASE_ZERO, D_LESS12);
                7'd6: issue = op(A_ZERO, B_ZERO, 1'b0, a_cov(4'(rank_first)), B_RATIO, 1'b0, BASE_ZERO, D_TEMP);
                7'd7: issue = op(a_cov(4'(rank_last)), B_RATIO, 1'b0, a_cov(4'(rank_middle)), B_RATIO, 1'b1, BASE_ZERO, D_TWO);
                7'd10: issue = op(A_TEMP, B_RATIO, 1'b0, a_cov(4'(rank_middle)), B_RATIO, 1'b1, BASE_ZERO, D_FLOOR);
                // Rows 3 and 2 of u into the factor registers
                7'd14: issue = op(a_vec(2'd2, column_u, 1'b0), B_ONE, 1'b0, A_ZERO, B_ZERO, 1'b0, BASE_HALF, D_FACTOR + 6'd0);
                7'd15: issue = op(a_vec(2'd2, column_u, 1'b1), B_ONE, 1'b0, A_ZERO, B_ZERO, 1'b0, BASE_HALF, D_FACTOR + 6'd1);
                7'd16: issue = op(a_vec(2'd1, column_u, 1'b0), B_ONE, 1'b0, A_ZERO, B_ZERO, 1'b0, BASE_HALF, D_FACTOR + 6'd2);
                7'd17: issue = op(a_vec(2'd1, column_u, 1'b1), B_ONE, 1'b0, A_ZERO, B_ZERO, 1'b0, BASE_HALF, D_FACTOR + 6'd3);
                // Coefficients c5 to c8, then c2 to c4
                7'd21: issue = op(a_vec(2'd0, column_u, 1'b0), B_PHASE_COS, ~two, a_vec(2'd0, column_u, 1'b1), B_PHASE_SIN, ~two, BASE_HALF, d_cov(4'd4));
                7'd22: issue = op(a_vec(2'd0, column_u, 1'b1), B_PHASE_COS, ~two, a_vec(2'd0, column_u, 1'b0), B_PHASE_SIN, two, BASE_HALF, d_cov(4'd5));
                7'd23: issue = op(a_vec(2'd1, column_u, 1'b0), B_PHASE_COS, ~two, a_vec(2'd1, column_u, 1'b1), B_PHASE_SIN, ~two, BASE_HALF, d_cov(4'd6));
                7'd24: issue = op(a_vec(2'd1, column_u, 1'b1), B_PHASE_COS, ~two, a_vec(2'd1, column_u, 1'b0), B_PHASE_SIN, two, BASE_HALF, d_cov(4'd7));
                7'd25: issue = op(a_vec(2'd1, column_u, 1'b0), B_COS, ~two, a_vec(2'd1, column_u, 1'b1), B_SIN, ~two, two ? BASE_HALF : BASE_IDENTITY, d_cov(4'd1));
                7'd26: issue = op(a_vec(2'd0, column_u, 1'b0), B_COS, ~two, a_vec(2'd0, column_u, 1'b1), B_SIN, ~two, BASE_HALF, d_cov(4'd2));
                7'd27: issue = op(a_vec(2'd0, column_u, 1'b0), B_SIN, ~two, a_vec(2'd0, column_u, 1'b1), B_COS, two, BASE_HALF, d_cov(4'd3));
                // Row 1 of u, then c1
                7'd28: issue = op(a_vec(2'd0, column_u, 1'b0), B_ONE, 1'b0, A_ZERO, B_ZERO, 1'b0, BASE_HALF, D_FACTOR + 6'd0);
                7'd29: issue = op(a_vec(2'd0, column_u, 1'b1), B_ONE, 1'b0, A_ZERO, B_ZERO, 1'b0, BASE_HALF, D_FACTOR + 6'd1);
                7'd33: issue = op(a_vec(2'd0, column_u, 1'b0), B_PHASE_COS, ~two, a_vec(2'd0, column_u, 1'b1), B_PHASE_SIN, ~two, two ? BASE_HALF : BASE_IDENTITY, d_cov(4'd0));
                default: ;
            endcase
        end else if ((state == SCAN) & two) begin
            // Real part of u^H a from PAT1 in two cycles, then the imaginary part
            if (quarter != 2'd0 || pat_valid) begin
                issue = op(a_vec({1'b0, quarter[0]}, column_u, 1'b0), quarter[1] ? B_CROSS + 4'(quarter[0]) : B_PATTERN + 4'd2 + 4'(quarter[0]), 1'b0,
                           a_vec({1'b0, quarter[0]}, column_u, 1'b1), quarter[1] ? B_CROSS + 4'(quarter[0]) : B_PATTERN + 4'd2 + 4'(quarter[0]), quarter[1],
                           quarter[0] ? BASE_ACC : BASE_ZERO, (quarter == 2'd1) ? D_PART_RE : ((quarter == 2'd3) ? D_PART_IM : D_NONE));
            end
        end else if (state == SCAN) begin
            // Eight products of one bearing in four cycles, one source
            if (quarter != 2'd0 || pat_valid) begin
                issue = op(a_cov({1'b0, quarter, 1'b0}), B_PATTERN + 4'(quarter), 1'b0, a_cov({1'b0, quarter, 1'b1}), B_PATTERN + 4'(quarter), 1'b0,
                           (quarter == 2'd0) ? BASE_ZERO : BASE_ACC, (quarter == 2'd3) ? D_SCAN : D_NONE);
            end
        end
    end

    assign {a1_code, b1_code, negate1, a2_code, b2_code, negate2, base, dest} = issue;

    // Every operation but the empty one names an operand or a destination
    assign live = (a1_code != A_ZERO) | (a2_code != A_ZERO) | (dest != D_NONE);

    // Check that the operand gate is closed in an empty issue slot
    operand_gate_idle: assert property (@(posedge clk) disable iff (!rst_n || test_enable || test_mode)
        (issue == op(A_ZERO, B_ZERO, 1'b0, A_ZERO, B_ZERO, 1'b0, BASE_ZERO, D_NONE)) |-> !live);

    // Operand sources
    always_comb begin
        for (int k = 0; k < 32; k++) begin
            a_source[k] = '0;
        end
        for (int k = 0; k < 18; k++) begin
            a_source[k] = 24'(vec[k]);
        end
        for (int k = 0; k < 9; k++) begin
            a_source[18 + k] = cov[k];
        end
        a_source[A_TEMP] = temp;
    end

    always_comb begin
        for (int k = 0; k < 16; k++) begin
            b1_source[k] = '0;
            b2_source[k] = '0;
        end
        for (int k = 0; k < 4; k++) begin
            b1_source[k] = factor[k];
            b2_source[k] = factor[k];
        end
        b1_source[B_ONE] = 18'sd65536;
        b2_source[B_ONE] = 18'sd65536;
        b1_source[B_RATIO] = 18'(cfg_source_ratio);
        b2_source[B_RATIO] = 18'sd16;
        b1_source[B_PATTERN] = 18'(signed'(pat_word0[63:48]));
        b2_source[B_PATTERN] = 18'(signed'(pat_word0[47:32]));
        b1_source[B_PATTERN + 4'd1] = {pat_word0[31], pat_word0[31:16], 1'b0};
        b2_source[B_PATTERN + 4'd1] = {pat_word0[15], pat_word0[15:0], 1'b0};
        b1_source[B_PATTERN + 4'd2] = {pat_word1[63], pat_word1[63:48], 1'b0};
        b2_source[B_PATTERN + 4'd2] = {pat_word1[47], pat_word1[47:32], 1'b0};
        b1_source[B_PATTERN + 4'd3] = {pat_word1[31], pat_word1[31:16], 1'b0};
        b2_source[B_PATTERN + 4'd3] = {pat_word1[15], pat_word1[15:0], 1'b0};
        b1_source[B_CROSS] = {pat_word1[47], pat_word1[47:32], 1'b0};
        b2_source[B_CROSS] = {pat_word1[63], pat_word1[63:48], 1'b0};
        b1_source[B_CROSS + 4'd1] = {pat_word1[15], pat_word1[15:0], 1'b0};
        b2_source[B_CROSS + 4'd1] = {pat_word1[31], pat_word1[31:16], 1'b0};
    end

    assign a1 = a_source[a1_code];
    assign a2 = a_source[a2_code];
    // Signs go with the narrow operand, ahead of its register
    assign b1 = negate1 ? -b1_source[b1_code] : b1_source[b1_code];
    assign b2 = negate2 ? -b2_source[b2_code] : b2_source[b2_code];

    // The sum is read one cycle on by its destination, or by the CORDIC at step 40
    assign acc_read = (dest_product != D_NONE) | ((state == ROTATE) & (step == 7'd39));

    bragg_solver_mac u_mac (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .test_mode   (test_mode),
        .live        (live),
        .acc_read    (acc_read),
        .a1      (a1),
        .b1      (b1),
        .a2      (a2),
        .b2      (b2),
        .base    (base),
        .acc     (acc)
    );

    // Destination follows its operation to the accumulator
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dest_operand <= D_NONE;
            dest_product <= D_NONE;
            dest_acc <= D_NONE;
        end else begin
            dest_operand <= dest;
            dest_product <= dest_operand;
            dest_acc <= dest_product;
        end
    end

    assign wide = acc[39:16];
    assign narrow = acc[33:16];

    // CORDIC runs: phase vectoring, phase rotation, angle vectoring, angle rotation
    assign cordic_start = (state == ROTATE) & ((step == 7'd0) | (step == 7'd17) | (step == 7'd40) | (step == 7'd57));
    assign cordic_step = (state == ROTATE) & (((step >= 7'd1) & (step <= 7'd16)) | ((step >= 7'd18) & (step <= 7'd33))
                                              | ((step >= 7'd41) & (step <= 7'd56)) | ((step >= 7'd58) & (step <= 7'd73)));
    assign cordic_vectoring = (step < 7'd17) | ((step >= 7'd40) & (step < 7'd57));

    always_comb begin
        case (step)
            7'd0: begin
                cordic_x = {w_re[23], w_re, 3'b000};
                cordic_y = {w_im[23], w_im, 3'b000};
                cordic_negate = w_re[23];
                angle_mode = ANGLE_CLEAR;
            end
            7'd17: begin
                cordic_x = UNIT_START;
                cordic_y = '0;
                cordic_negate = flip;
                angle_mode = ANGLE_KEEP;
            end
            7'd40: begin
                cordic_x = acc[41:14];
                cordic_y = {w_re[23], w_re, 3'b000};
                cordic_negate = acc[41];
                angle_mode = ANGLE_CLEAR;
            end
            default: begin
                cordic_x = UNIT_START;
                cordic_y = '0;
                cordic_negate = 1'b0;
                angle_mode = ANGLE_HALVE;
            end
        endcase
    end

    // Rotation gate, open through the Jacobi rotations
    assign rotation_enable = state == ROTATE;

    bragg_clock_gate u_rotation_gate (
        .clk(clk),
        .enable(rotation_enable),
        .test_enable(test_enable),
        .gated_clock(rotation_clock)
    );

    // Check that the CORDIC registers would load nothing while the gate is closed
    rotation_gate_closed: assert property (@(posedge clk) disable iff (!rst_n || test_enable || test_mode)
        !rotation_enable |-> !(cordic_start || cordic_step));

    // Check that the rotation gate is closed outside the rotations
    rotation_gate_idle: assert property (@(posedge clk) disable iff (!rst_n || test_enable || test_mode)
        (state != ROTATE) |-> !rotation_enable);

    bragg_solver_cordic u_cordic (
        .clk        (rotation_clock),
        .rst_n      (rst_n),
        .start      (cordic_start),
        .step       (cordic_step),
        .vectoring  (cordic_vectoring),
        .negate     (cordic_negate),
        .angle_mode (angle_mode),
        .x_in       (cordic_x),
        .y_in       (cordic_y),
        .x_factor   (x_factor),
        .y_factor   (y_factor)
    );

    // Holding fields, doubled
    assign field[0] = {{2{hold_word0[20]}}, hold_word0[20:0], 1'b0};
    assign field[1] = {{2{hold_word0[41]}}, hold_word0[41:21], 1'b0};
    assign field[2] = {{2{hold_word0[62]}}, hold_word0[62:42], 1'b0};
    assign field[3] = {{2{hold_word1[20]}}, hold_word1[20:0], 1'b0};
    assign field[4] = {{2{hold_word2[20]}}, hold_word2[20:0], 1'b0};
    assign field[5] = {{2{hold_word1[41]}}, hold_word1[41:21], 1'b0};
    assign field[6] = {{2{hold_word2[41]}}, hold_word2[41:21], 1'b0};
    assign field[7] = {{2{hold_word1[62]}}, hold_word1[62:42], 1'b0};
    assign field[8] = {{2{hold_word2[62]}}, hold_word2[62:42], 1'b0};

    assign take_hold = (state == LOAD) & hold_load;

    // Shift while every element still fits after one more shift
    always_comb begin
        all_fit = 1'b1;
        for (int k = 0; k < 9; k++) begin
            all_fit = all_fit & (cov[k][21] == cov[k][20]);
        end
    end

    assign shift_left = (state == NORMALIZE) & all_fit;

    // Jacobi gate, open from the load of the holding words to the end of the projection
    // The state register turns to LOAD in the cycle before the first load,
    // so the gate is open at that edge. Destinations that the products name
    // arrive three cycles after their issue, still inside PROJECT.
    assign jacobi_enable = (state == LOAD) | (state == NORMALIZE) | (state == ROTATE) | (state == PROJECT);
    assign jacobi_dest = (dest_acc != D_NONE) & (dest_acc != D_SCAN) & (dest_acc != D_PART_RE) & (dest_acc != D_PART_IM);
    assign factor_load = (state == ROTATE) & ((step == 7'd0) | (step == 7'd34) | (step == 7'd74));

    bragg_clock_gate u_jacobi_gate (
        .clk(clk),
        .enable(jacobi_enable),
        .test_enable(test_enable),
        .gated_clock(jacobi_clock)
    );

    // Check that the Jacobi registers would load nothing while the gate is closed
    jacobi_gate_closed: assert property (@(posedge clk) disable iff (!rst_n || test_enable || test_mode)
        !jacobi_enable |-> !(take_hold || shift_left || jacobi_dest || factor_load));

    // Check that the Jacobi gate is closed while idle and through the scan
    jacobi_gate_idle: assert property (@(posedge clk) disable iff (!rst_n || test_enable || test_mode)
        ((state == IDLE) || (state == SCAN)) |-> !jacobi_enable);

    // Covariance, eigenvectors and temporaries
    always_ff @(posedge jacobi_clock or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 9; k++) begin
                cov[k] <= '0;
            end
            for (int k = 0; k < 18; k++) begin
                vec[k] <= '0;
            end
            temp <= '0;
        end else begin
            for (int k = 0; k < 9; k++) begin
                if (take_hold) begin
                    cov[k] <= field[k];
                end else if (shift_left) begin
                    cov[k] <= cov[k] <<< 1;
                end else if (dest_acc == d_cov(4'(k))) begin
                    cov[k] <= wide;
                end
            end
            for (int k = 0; k < 18; k++) begin
                if (take_hold) begin
                    vec[k] <= (k % 8 == 0) ? 18'sd65536 : 18'sd0;
                end else if (dest_acc == 6'd32 + 6'(k)) begin
                    vec[k] <= narrow;
                end
            end
            if (dest_acc == D_TEMP) begin
                temp <= wide;
            end
        end
    end

    // Rotation factors and flags
    always_ff @(posedge jacobi_clock or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 4; k++) begin
                factor[k] <= '0;
            end
            less01 <= 1'b0;
            less02 <= 1'b0;
            less12 <= 1'b0;
            two <= 1'b0;
            flip <= 1'b0;
        end else begin
            if ((state == ROTATE) & (step == 7'd34)) begin
                factor[0] <= x_factor;
                factor[1] <= y_factor;
            end
            if ((state == ROTATE) & (step == 7'd74)) begin
                factor[2] <= x_factor;
                factor[3] <= y_factor;
            end
            for (int k = 0; k < 4; k++) begin
                if (dest_acc == D_FACTOR + 6'(k)) begin
                    factor[k] <= narrow;
                end
            end
            if ((state == ROTATE) & (step == 7'd0)) begin
                flip <= w_re[23];
            end
            if (dest_acc == D_LESS01) begin
                less01 <= acc[41];
            end
            if (dest_acc == D_LESS02) begin
                less02 <= acc[41];
            end
            if (dest_acc == D_LESS12) begin
                less12 <= acc[41];
            end
            if (dest_acc == D_TWO) begin
                two <= acc[41];
            end
            if (dest_acc == D_FLOOR) begin
                two <= two & acc[41];
            end
        end
    end

    // Two-source scan value |u^H a|^2, 18 fraction bits, from the two parts in turn
    // The sum is in 2^-31, so the third row of u enters at 2^15 times its value.
    assign part_offset = (dest_acc == D_PART_RE) ? 19'(vec[12 + 2 * column_u]) : -19'(vec[13 + 2 * column_u]);
    assign part_sum = acc + (42'(part_offset) <<< 15) + 42'sd32768;
    // A part stays below 4.13 · 2^15 for any pattern table, so 19 bits hold it.
    assign part = part_sum[34:16];
    assign part_square = part * part;

    // Scan gate, open at the slot start and through the bearing scan
    assign scan_enable = slot_start | (state == SCAN);
    assign scan_value_valid = two ? value_two_valid : dest_acc == D_SCAN;

    bragg_clock_gate u_scan_gate (
        .clk(clk),
        .enable(scan_enable),
        .test_enable(test_enable),
        .gated_clock(scan_clock)
    );

`ifndef SYNTHESIS
    // Keep the last two scan values for the gate check
    // The solver's clock is gated and stops in reset, so this history is
    // cleared with the registers. $past would still hold the values of the
    // ticks before the reset, or none at power-up.
    logic [1:0] scan_value_history;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_value_history <= '0;
        end else begin
            scan_value_history <= {scan_value_history[0], scan_value_valid};
        end
    end

    // Check that the scan registers would load nothing while the gate is closed
    // The scan wraps and settles in the three cycles after its last value.
    scan_gate_closed: assert property (@(posedge clk) disable iff (!rst_n || test_enable || test_mode)
        !scan_enable |-> !(slot_start || scan_value_valid || scan_value_history[0] || scan_value_history[1] || scan_ending
                           || (dest_acc == D_PART_RE) || (dest_acc == D_PART_IM) || value_two_valid));
`endif

    // Check that the scan gate is closed outside the scan with no slot start
    scan_gate_idle: assert property (@(posedge clk) disable iff (!rst_n || test_enable || test_mode)
        !(slot_start || (state == SCAN)) |-> !scan_enable);

    always_ff @(posedge scan_clock or negedge rst_n) begin
        if (!rst_n) begin
            square_re <= '0;
            value_two <= '0;
            value_two_valid <= 1'b0;
        end else begin
            value_two_valid <= dest_acc == D_PART_IM;
            if (dest_acc == D_PART_RE) begin
                square_re <= part_square[34:12];
            end
            if (dest_acc == D_PART_IM) begin
                value_two <= 24'(square_re) + 24'(part_square[34:12]);
            end
        end
    end

    bragg_solver_scan u_scan (
        .clk             (scan_clock),
        .rst_n           (rst_n),
        .clear           (slot_start),
        .two             (two),
        .value_valid     (scan_value_valid),
        .value           (two ? value_two : acc[36:13]),
        .ending          (scan_ending),
        .result_valid    (result_valid),
        .result_sources  (result_sources),
        .result_bearing1 (result_bearing1),
        .result_bearing2 (result_bearing2)
    );

    // Sequence of a slot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            step <= '0;
            pair <= '0;
            sweep <= '0;
            quarter <= '0;
            busy <= 1'b0;
        end else if (slot_start) begin
            state <= bin_valid ? LOAD : IDLE;
            busy <= bin_valid;
        end else if (state == LOAD) begin
            if (hold_load) begin
                state <= NORMALIZE;
                step <= '0;
            end
        end else if (state == NORMALIZE) begin
            step <= step + 7'd1;
            if (step == NORMALIZE_LAST) begin
                state <= ROTATE;
                step <= '0;
                pair <= '0;
                sweep <= '0;
            end
        end else if (state == ROTATE) begin
            step <= step + 7'd1;
            if (step == ROTATE_LAST) begin
                step <= '0;
                pair <= (pair == 2'd2) ? 2'd0 : pair + 2'd1;
                if (pair == 2'd2) begin
                    sweep <= sweep + 3'd1;
                end
                if ((pair == 2'd2) & (sweep == 3'd4)) begin
                    state <= PROJECT;
                end
            end
        end else if (state == PROJECT) begin
            step <= step + 7'd1;
            if (step == PROJECT_LAST) begin
                state <= SCAN;
                quarter <= '0;
            end
        end else if (state == SCAN) begin
            quarter <= (quarter != 2'd0 || pat_valid) ? quarter + 2'd1 : 2'd0;
            if (scan_ending) begin
                state <= IDLE;
                busy <= 1'b0;
            end
        end
    end

endmodule
