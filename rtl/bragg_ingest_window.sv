// Ingest Hann window

module bragg_ingest_window (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        fetch_enable,
    input  logic        sample_accept,
    input  logic [9:0]  sample_index,
    input  logic [95:0] sample_data,
    output logic        window_ready,
    output logic        busy,
    output logic        cos_req_en,
    output logic [7:0]  cos_req_addr,
    input  logic [31:0] cos_rdata,
    output logic        spec_req_en,
    output logic        spec_req_write,
    output logic [9:0]  spec_req_addr,
    output logic [31:0] spec_req_wdata0,
    output logic [31:0] spec_req_wdata1,
    output logic [31:0] spec_req_wdata2
);

    // Cosine fetch, up to three words ahead of the samples
    logic [10:0] fetch_count;
    logic [2:0]  fetch_valid;
    logic [1:0]  fetch_quadrant1;
    logic [1:0]  fetch_quadrant2;
    logic [1:0]  fetch_quadrant3;
    logic [2:0]  fetch_pending;
    logic        fetch_issue;

    // Window values ready for the next samples
    logic [1:0]  queue_count;
    logic [1:0]  queue_slot;
    logic [14:0] queue0;
    logic [14:0] queue1;
    logic [14:0] queue2;
    logic        push;
    logic [15:0] cos_field;
    logic [15:0] cos_term;
    logic [14:0] push_value;

    // Sample pipeline
    logic [2:0]  stage_valid;
    logic [95:0] sample_q;
    logic [14:0] window_q;
    logic [9:0]  index1;
    logic [9:0]  index2;
    logic [15:0] operand0;
    logic [15:0] operand1;
    logic [15:0] operand2;
    logic [30:0] product0;
    logic [30:0] product1;
    logic [30:0] product2;
    logic [15:0] rounded0;
    logic [15:0] rounded1;
    logic [15:0] rounded2;
    logic [47:0] lower_q;
    logic [9:0]  spec_address;

    // Count the words in the queue and in flight
    assign fetch_pending = {1'b0, queue_count} + {2'b0, fetch_valid[0]} + {2'b0, fetch_valid[1]} + {2'b0, fetch_valid[2]};
    assign fetch_issue = fetch_enable & ~fetch_count[10] & (fetch_pending < 3'd3);

    assign cos_req_en = fetch_issue;
    assign cos_req_addr = fetch_count[7:0] & {8{fetch_issue}};

    // Select the cosine of the quadrant, negated where the window subtracts it
    assign push = fetch_valid[2];
    assign cos_field = fetch_quadrant3[0] ? cos_rdata[15:0] : cos_rdata[31:16];
    assign cos_term = (fetch_quadrant3[1] ~^ fetch_quadrant3[0]) ? -cos_field : cos_field;

    // Form (32768 - c) >> 1 from the top bits, since 32768 only flips bit 15
    assign push_value = {~cos_term[15], cos_term[14:1]};

    assign queue_slot = queue_count - {1'b0, sample_accept};
    assign window_ready = (queue_count != 2'd0) | push;

    // Track the fetches in flight
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_count <= '0;
            fetch_valid <= '0;
            fetch_quadrant1 <= '0;
            fetch_quadrant2 <= '0;
            fetch_quadrant3 <= '0;
            queue_count <= '0;
        end else if (!fetch_enable) begin
            fetch_count <= '0;
            fetch_valid <= '0;
            queue_count <= '0;
        end else begin
            fetch_count <= fetch_count + {10'b0, fetch_issue};
            fetch_valid <= {fetch_valid[1:0], fetch_issue};
            fetch_quadrant1 <= fetch_count[9:8];
            fetch_quadrant2 <= fetch_quadrant1;
            fetch_quadrant3 <= fetch_quadrant2;
            queue_count <= queue_slot + {1'b0, push};
        end
    end

    // Shift the queue on each sample and append each arriving value
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue0 <= '0;
            queue1 <= '0;
            queue2 <= '0;
        end else begin
            if (sample_accept) begin
                queue0 <= queue1;
                queue1 <= queue2;
            end
            if (push) begin
                unique case (queue_slot)
                    2'd0: queue0 <= push_value;
                    2'd1: queue1 <= push_value;
                    2'd2: queue2 <= push_value;
                endcase
            end
        end
    end

    // Capture the beat with its window value
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            sample_q <= '0;
            window_q <= '0;
            index1 <= '0;
            index2 <= '0;
        end else begin
            stage_valid <= {stage_valid[1:0], sample_accept};
            if (sample_accept) begin
                sample_q <= sample_data;
                window_q <= queue0;
                index1 <= sample_index;
            end
            if (stage_valid[0]) begin
                index2 <= index1;
            end
        end
    end

    // Multiply the lower three parts, then the upper three
    assign operand0 = stage_valid[0] ? sample_q[15:0] : sample_q[63:48];
    assign operand1 = stage_valid[0] ? sample_q[31:16] : sample_q[79:64];
    assign operand2 = stage_valid[0] ? sample_q[47:32] : sample_q[95:80];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product0 <= '0;
            product1 <= '0;
            product2 <= '0;
        end else begin
            product0 <= 31'(signed'(operand0) * signed'({1'b0, window_q}));
            product1 <= 31'(signed'(operand1) * signed'({1'b0, window_q}));
            product2 <= 31'(signed'(operand2) * signed'({1'b0, window_q}));
        end
    end

    // Round to 16 bits
    assign rounded0 = 16'((product0 + 31'd16384) >> 15);
    assign rounded1 = 16'((product1 + 31'd16384) >> 15);
    assign rounded2 = 16'((product2 + 31'd16384) >> 15);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lower_q <= '0;
        end else if (stage_valid[1]) begin
            lower_q <= {rounded2, rounded1, rounded0};
        end
    end

    // Write the three antennas at the bit-reversed address
    for (genvar b = 0; b < 10; b++) begin : g_reverse
        assign spec_address[b] = index2[9 - b];
    end

    assign spec_req_en = stage_valid[2];
    assign spec_req_write = stage_valid[2];
    assign spec_req_addr = spec_address & {10{stage_valid[2]}};
    assign spec_req_wdata0 = lower_q[31:0] & {32{stage_valid[2]}};
    assign spec_req_wdata1 = {rounded0, lower_q[47:32]} & {32{stage_valid[2]}};
    assign spec_req_wdata2 = {rounded2, rounded1} & {32{stage_valid[2]}};

    assign busy = |stage_valid;

endmodule
