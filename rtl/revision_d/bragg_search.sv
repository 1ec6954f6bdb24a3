// Bragg search

module bragg_search (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [20:0] cfg_peak_min,
    input  logic [3:0]  cfg_null_shift,
    output logic        hold_req_en,
    output logic [8:0]  hold_req_addr,
    input  logic [63:0] hold_rdata0,
    output logic        busy,
    output logic [1:0]  region_valid,
    output logic [1:0]  region_capped,
    output logic [7:0]  region_low0,
    output logic [7:0]  region_high0,
    output logic [7:0]  region_low1,
    output logic [7:0]  region_high1,
    output logic [8:0]  record_count
);

    // Read requests, counted as window, pass and offset
    logic        requesting;
    logic [9:0]  request_count;

    // Read data, three cycles behind the requests
    logic [2:0]  data_delay;
    logic        data_valid;
    logic [9:0]  data_count;
    logic        data_window;
    logic        data_pass;
    logic [7:0]  data_offset;
    logic signed [20:0] power;
    logic        last_data;

    // Peak and edges
    logic signed [20:0] peak_value;
    logic [7:0]  peak_offset;
    logic signed [20:0] threshold;
    logic        above;
    logic [7:0]  low;
    logic [7:0]  high;

    // Cap of the finished window
    logic        finish;
    logic        store;
    logic        finish_window;
    logic        found;
    logic        over;
    logic signed [8:0] limit;
    logic signed [8:0] peak_limit;
    logic signed [8:0] high_limit;
    logic [7:0]  span;
    logic [7:0]  store_low;
    logic [7:0]  store_high;

    // Bins of each region, as stored
    logic [8:0]  store_count;
    logic [8:0]  region_count0;
    logic [8:0]  region_count1;

    // Present the requests
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            requesting <= 1'b0;
            request_count <= '0;
        end else if (start) begin
            requesting <= 1'b1;
        end else if (requesting) begin
            requesting <= request_count != 10'd1023;
            request_count <= request_count + 10'd1;
        end
    end

    assign hold_req_en = requesting;
    assign hold_req_addr = {request_count[9], request_count[7:0]} & {9{requesting}};

    // Follow the read data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_delay <= '0;
            data_count <= '0;
        end else begin
            data_delay <= {data_delay[1:0], requesting};
            if (data_valid) begin
                data_count <= data_count + 10'd1;
            end
        end
    end

    assign data_valid = data_delay[2];
    assign data_window = data_count[9];
    assign data_pass = data_count[8];
    assign data_offset = data_count[7:0];
    assign power = hold_rdata0[62:42];
    assign last_data = data_valid & data_pass & (data_offset == 8'd255);

    // Keep the lowest offset of the largest value in the first pass
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_value <= '0;
            peak_offset <= '0;
        end else if (data_valid & ~data_pass) begin
            if ((data_offset == 8'd0) | (power > peak_value)) begin
                peak_value <= power;
                peak_offset <= data_offset;
            end
        end
    end

    assign threshold = peak_value >>> cfg_null_shift;
    assign above = power > threshold;

    // Keep the nulls nearest the peak in the second pass
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low <= '0;
            high <= '0;
        end else if (data_valid & data_pass) begin
            if ((data_offset < peak_offset) & ~above) begin
                low <= data_offset + 8'd1;
            end else if (data_offset == 8'd0) begin
                low <= '0;
            end
            if (data_offset == 8'd0) begin
                high <= 8'd255;
            end else if ((data_offset > peak_offset) & ~above & (&high)) begin
                high <= data_offset - 8'd1;
            end
        end
    end

    // Find the cap limit in the cycle after the last read
    assign peak_limit = $signed({1'b0, peak_offset}) - 9'sd64;
    assign high_limit = $signed({1'b0, high}) - 9'sd127;
    assign span = high - low;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finish <= 1'b0;
            store <= 1'b0;
            finish_window <= 1'b0;
            found <= 1'b0;
            over <= 1'b0;
            limit <= '0;
        end else begin
            finish <= last_data;
            store <= finish;
            if (last_data) begin
                finish_window <= data_window;
            end
            if (finish) begin
                found <= $signed({peak_value[20], peak_value}) >= $signed({1'b0, cfg_peak_min});
                over <= span >= 8'd128;
                limit <= (peak_limit < high_limit) ? peak_limit : high_limit;
            end
        end
    end

    // Cap the region and store it
    assign store_low = (over & (limit > $signed({1'b0, low}))) ? limit[7:0] : low;
    assign store_high = over ? store_low + 8'd127 : high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            region_valid <= '0;
            region_capped <= '0;
            region_low0 <= '0;
            region_high0 <= '0;
            region_low1 <= '0;
            region_high1 <= '0;
        end else if (store) begin
            region_valid[finish_window] <= found;
            region_capped[finish_window] <= found & over;
            if (finish_window) begin
                region_low1 <= store_low;
                region_high1 <= store_high;
            end else begin
                region_low0 <= store_low;
                region_high0 <= store_high;
            end
        end
    end

    // Count the bins of the stored regions
    // The record count leaves the search as a register, loaded in the cycle
    // that stores a region, so that no adder sits on the wires to the
    // control and output units. It equals the sum of both regions' bins in
    // every cycle.
    assign store_count = found ? ({1'b0, store_high} - {1'b0, store_low} + 9'd1) : 9'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            region_count0 <= '0;
            region_count1 <= '0;
            record_count <= '0;
        end else if (store) begin
            if (finish_window) begin
                region_count1 <= store_count;
                record_count <= region_count0 + store_count;
            end else begin
                region_count0 <= store_count;
                record_count <= store_count + region_count1;
            end
        end
    end

    // Check each region's count against its stored bounds
    region_counts_match: assert property (@(posedge clk) disable iff (!rst_n)
        region_count0 == (region_valid[0] ? ({1'b0, region_high0} - {1'b0, region_low0} + 9'd1) : 9'd0)
        && region_count1 == (region_valid[1] ? ({1'b0, region_high1} - {1'b0, region_low1} + 9'd1) : 9'd0));

    // Check the record count against the bins of both stored regions
    record_count_sum: assert property (@(posedge clk) disable iff (!rst_n)
        record_count == ((region_valid[0] ? ({1'b0, region_high0} - {1'b0, region_low0} + 9'd1) : 9'd0)
                         + (region_valid[1] ? ({1'b0, region_high1} - {1'b0, region_low1} + 9'd1) : 9'd0)));

    // Stay busy until window 1 is stored
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
        end else if (store & finish_window) begin
            busy <= 1'b0;
        end
    end

endmodule
