// FFT and accumulation

module bragg_fft (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        first_interval,
    input  logic [9:0]  cfg_fft_scale,
    input  logic [4:0]  cfg_hold_shift,
    input  logic [9:0]  cfg_window0_start,
    input  logic [9:0]  cfg_window1_start,
    output logic        busy,
    output logic        done,
    output logic        fft_saturated,
    output logic        hold_saturated,
    output logic        spec_req_en,
    output logic        spec_req_write,
    output logic [9:0]  spec_req_addr,
    output logic [31:0] spec_req_wdata0,
    output logic [31:0] spec_req_wdata1,
    output logic [31:0] spec_req_wdata2,
    input  logic [31:0] spec_rdata0,
    input  logic [31:0] spec_rdata1,
    input  logic [31:0] spec_rdata2,
    output logic        cos_req_en,
    output logic [7:0]  cos_req_addr,
    input  logic [31:0] cos_rdata,
    output logic        hold_req_en,
    output logic        hold_req_write,
    output logic [8:0]  hold_req_addr,
    output logic [63:0] hold_req_wdata0,
    output logic [63:0] hold_req_wdata1,
    output logic [63:0] hold_req_wdata2,
    input  logic [63:0] hold_rdata0,
    input  logic [63:0] hold_rdata1,
    input  logic [63:0] hold_rdata2
);

    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] WAIT = 3'd1;
    localparam logic [2:0] TRANSFORM = 3'd2;
    localparam logic [2:0] ACCUMULATE = 3'd3;
    localparam logic [2:0] FINISH = 3'd4;

    // Wait 14 cycles after start, well after the ingest's last SPEC write in cycle 3
    localparam logic [12:0] WAIT_LAST = 13'd13;
    localparam logic [12:0] TRANSFORM_SLOTS = 13'd5120;
    localparam logic [12:0] TRANSFORM_LAST = 13'd5121;
    localparam logic [12:0] HELD_BINS = 13'd512;
    localparam logic [12:0] ACCUMULATE_LAST = 13'd513;

    logic [2:0]  mode;
    logic [2:0]  mode_next;
    logic [12:0] slot;
    logic [2:0]  phase;
    logic        first_q;

    logic        transforming;
    logic        accumulating;
    logic        lane_transforming;
    logic        lane_accumulating;
    logic        last_phase;
    logic [12:0] write_slot;
    logic        read_valid;
    logic        write_valid;

    logic [3:0]  read_stage;
    logic [8:0]  read_index;
    logic [3:0]  write_stage;
    logic [8:0]  write_index;
    logic [9:0]  read_top;
    logic [9:0]  read_bottom;
    logic [9:0]  write_top;
    logic [9:0]  write_bottom;
    logic [8:0]  twiddle_index;

    logic        quadrant_operand;
    logic        quadrant_lane;
    logic        halve_operand;
    logic        halve_round;

    logic [9:0]  window_start;
    logic [9:0]  bin;

    logic        spec_read;
    logic        spec_write;
    logic [9:0]  spec_address;
    logic        hold_read;
    logic        hold_write;

    logic [63:0] result0;
    logic [63:0] result1;
    logic [63:0] result2;
    logic        butterfly_saturated;
    logic        bin_saturated;

    // Find the next mode
    always_comb begin
        mode_next = mode;
        case (mode)
            IDLE: begin
                if (start) begin
                    mode_next = WAIT;
                end
            end
            WAIT: begin
                if (slot == WAIT_LAST) begin
                    mode_next = TRANSFORM;
                end
            end
            TRANSFORM, ACCUMULATE: begin
                if (transforming && slot == TRANSFORM_LAST && phase == 3'd3) begin
                    mode_next = ACCUMULATE;
                end else if (accumulating && slot == ACCUMULATE_LAST && phase == 3'd2) begin
                    mode_next = FINISH;
                end
            end
            default: begin
                mode_next = IDLE;
            end
        endcase
    end

    // Decode the mode one cycle ahead
    // The decodes are registers loaded with the next mode's, so that no
    // comparator sits between the mode register and the datapath's selects,
    // and the datapath takes copies of its own for their fanout.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transforming <= 1'b0;
            accumulating <= 1'b0;
            lane_transforming <= 1'b0;
            lane_accumulating <= 1'b0;
        end else begin
            transforming <= mode_next == TRANSFORM;
            accumulating <= mode_next == ACCUMULATE;
            lane_transforming <= mode_next == TRANSFORM;
            lane_accumulating <= mode_next == ACCUMULATE;
        end
    end

    // Check the decodes against the mode
    mode_decode_current: assert property (@(posedge clk) disable iff (!rst_n)
        transforming == (mode == TRANSFORM) && lane_transforming == (mode == TRANSFORM)
        && accumulating == (mode == ACCUMULATE) && lane_accumulating == (mode == ACCUMULATE));

    assign busy = mode != IDLE;
    assign done = mode == FINISH;
    assign last_phase = transforming ? phase == 3'd3 : phase == 3'd4;

    // Sequence the wait, the transform and the accumulation
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode <= IDLE;
            slot <= '0;
            phase <= '0;
        end else begin
            mode <= mode_next;
            case (mode)
                WAIT: begin
                    if (slot == WAIT_LAST) begin
                        slot <= '0;
                    end else begin
                        slot <= slot + 13'd1;
                    end
                end
                TRANSFORM, ACCUMULATE: begin
                    if (transforming && slot == TRANSFORM_LAST && phase == 3'd3) begin
                        slot <= '0;
                        phase <= '0;
                    end else if (accumulating && slot == ACCUMULATE_LAST && phase == 3'd2) begin
                        slot <= '0;
                        phase <= '0;
                    end else if (last_phase) begin
                        slot <= slot + 13'd1;
                        phase <= '0;
                    end else begin
                        phase <= phase + 3'd1;
                    end
                end
            endcase
        end
    end

    // Take the interval kind at start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_q <= 1'b0;
        end else if (start) begin
            first_q <= first_interval;
        end
    end

    // Place the butterflies of the read slot and of the write slot. Writes trail the
    // reads by two slots with no gap between stages, which is safe because the first
    // two butterflies of a stage never read what the last two of the stage before write.
    assign write_slot = slot - 13'd2;
    assign read_valid = slot < TRANSFORM_SLOTS;
    assign write_valid = slot >= 13'd2;
    assign read_stage = slot[12:9];
    assign read_index = slot[8:0];
    assign write_stage = write_slot[12:9];
    assign write_index = write_slot[8:0];
    assign read_top = top_address(read_stage, read_index);
    assign read_bottom = read_top | span(read_stage);
    assign write_top = top_address(write_stage, write_index);
    assign write_bottom = write_top | span(write_stage);
    assign twiddle_index = read_index << (4'd9 - read_stage);

    // Carry the quadrant and the stage halving along the pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quadrant_operand <= 1'b0;
            quadrant_lane <= 1'b0;
            halve_operand <= 1'b0;
            halve_round <= 1'b0;
        end else if (transforming) begin
            if (phase == 3'd2) begin
                quadrant_operand <= twiddle_index[8];
                halve_operand <= |(cfg_fft_scale & span(read_stage));
                halve_round <= halve_operand;
            end
            if (phase == 3'd0) begin
                quadrant_lane <= quadrant_operand;
            end
        end
    end

    // Map the held address to its bin
    assign window_start = slot[8] ? cfg_window1_start : cfg_window0_start;
    assign bin = window_start + {2'b00, slot[7:0]};

    // Schedule the memory requests
    always_comb begin
        spec_read = 1'b0;
        spec_write = 1'b0;
        spec_address = '0;
        hold_read = 1'b0;
        hold_write = 1'b0;
        if (transforming) begin
            case (phase)
                3'd0: begin
                    spec_read = read_valid;
                    spec_address = read_bottom;
                end
                3'd1: begin
                    spec_read = read_valid;
                    spec_address = read_top;
                end
                3'd2: begin
                    spec_write = write_valid;
                    spec_address = write_top;
                end
                default: begin
                    spec_write = write_valid;
                    spec_address = write_bottom;
                end
            endcase
        end
        if (accumulating) begin
            spec_read = phase == 3'd0 && slot < HELD_BINS;
            spec_address = bin;
            hold_read = phase == 3'd4 && slot < HELD_BINS && !first_q;
            hold_write = phase == 3'd2 && write_valid;
        end
    end

    // Drive the requests, zero while idle
    assign spec_req_en = spec_read | spec_write;
    assign spec_req_write = spec_write;
    assign spec_req_addr = spec_req_en ? spec_address : '0;
    assign spec_req_wdata0 = spec_write ? (phase == 3'd2 ? result0[63:32] : result0[31:0]) : '0;
    assign spec_req_wdata1 = spec_write ? (phase == 3'd2 ? result1[63:32] : result1[31:0]) : '0;
    assign spec_req_wdata2 = spec_write ? (phase == 3'd2 ? result2[63:32] : result2[31:0]) : '0;
    assign cos_req_en = transforming && phase == 3'd0 && read_valid;
    assign cos_req_addr = cos_req_en ? twiddle_index[7:0] : '0;
    assign hold_req_en = hold_read | hold_write;
    assign hold_req_write = hold_write;
    assign hold_req_addr = hold_read ? slot[8:0] : (hold_write ? write_slot[8:0] : '0);
    assign hold_req_wdata0 = hold_write ? {1'b0, result0[62:0]} : '0;
    assign hold_req_wdata1 = hold_write ? {1'b0, result1[62:0]} : '0;
    assign hold_req_wdata2 = hold_write ? {1'b0, result2[62:0]} : '0;

    // Collect saturation from the results that are written
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fft_saturated <= 1'b0;
            hold_saturated <= 1'b0;
        end else if (start) begin
            if (first_interval) begin
                fft_saturated <= 1'b0;
                hold_saturated <= 1'b0;
            end
        end else if (phase == 3'd2 && write_valid) begin
            if (transforming && butterfly_saturated) begin
                fft_saturated <= 1'b1;
            end
            if (accumulating && bin_saturated) begin
                hold_saturated <= 1'b1;
            end
        end
    end

    bragg_fft_datapath u_datapath (
        .clk(clk),
        .rst_n(rst_n),
        .transforming(lane_transforming),
        .accumulating(lane_accumulating),
        .phase(phase),
        .first(first_q),
        .quadrant_operand(quadrant_operand),
        .quadrant_lane(quadrant_lane),
        .halve_round(halve_round),
        .hold_shift(cfg_hold_shift),
        .spec_rdata0(spec_rdata0),
        .spec_rdata1(spec_rdata1),
        .spec_rdata2(spec_rdata2),
        .cos_rdata(cos_rdata),
        .hold_rdata0(hold_rdata0),
        .hold_rdata1(hold_rdata1),
        .hold_rdata2(hold_rdata2),
        .result0(result0),
        .result1(result1),
        .result2(result2),
        .butterfly_saturated(butterfly_saturated),
        .bin_saturated(bin_saturated)
    );

    // Insert a zero at bit s of the butterfly index
    function automatic logic [9:0] top_address(input logic [3:0] stage, input logic [8:0] index);
        logic [9:0] low_mask;
        low_mask = span(stage) - 10'd1;
        return ({index, 1'b0} & ~{low_mask[8:0], 1'b1}) | ({1'b0, index} & low_mask);
    endfunction

    function automatic logic [9:0] span(input logic [3:0] stage);
        return 10'd1 << stage;
    endfunction

endmodule
