// Range-cell control

module bragg_control #(
    parameter int NUM_SOLVERS = 2
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   interval_done,
    input  logic [1:0]             interval_number,
    output logic                   ingest_open,
    output logic                   cell_done,
    input  logic                   ingest_clock_enable,
    input  logic [9:0]             cfg_window0_start,
    input  logic [9:0]             cfg_window1_start,
    output logic                   fft_start,
    output logic                   fft_first_interval,
    input  logic                   fft_busy,
    input  logic                   fft_done,
    output logic                   search_start,
    input  logic                   search_busy,
    input  logic [1:0]             region_valid,
    input  logic [7:0]             region_low0,
    input  logic [7:0]             region_high0,
    input  logic [7:0]             region_low1,
    output logic                   hold_req_en,
    output logic [8:0]             hold_req_addr,
    output logic                   pat_req_en,
    output logic [9:0]             pat_req_addr,
    output logic                   slot_start,
    output logic [NUM_SOLVERS-1:0] bin_valid,
    output logic [NUM_SOLVERS-1:0] hold_load,
    output logic                   pat_valid,
    input  logic [NUM_SOLVERS-1:0] solver_busy,
    output logic                   record_take,
    output logic [1:0]             record_solver,
    output logic [9:0]             record_bin,
    output logic                   record_window,
    output logic                   trailer_take,
    input  logic [8:0]             record_count,
    output logic                   fft_clock_enable,
    output logic                   search_clock_enable,
    output logic [NUM_SOLVERS-1:0] solver_clock_enable,
    output logic                   spec_clock_enable,
    output logic                   cos_clock_enable,
    output logic                   hold_clock_enable,
    output logic                   pat_clock_enable,
    output logic                   pat_capture_clock_enable,
    output logic                   pat_broadcast_clock_enable
);

    // The position of cycle t + 1 is 4,096 (s + 9) + c for slot s and slot cycle c.
    // It is t + 1,865 in cycle t and is loaded at edge 1 with the value of cycle 2.
    localparam int SLOTS = (256 + NUM_SOLVERS - 1) / NUM_SOLVERS;
    localparam int LOAD_POSITION = 9 * 4096 - 35000 + 3;
    localparam int REGION_POSITION = 9 * 4096 - 1;
    localparam int TRAILER_POSITION = (9 + SLOTS) * 4096 + 711;
    localparam int POSITION_BITS = $clog2(TRAILER_POSITION + 1);
    localparam int HOLD_LOAD_CYCLE = 3;
    localparam int HOLD_WINDOW_END = NUM_SOLVERS + 1;
    localparam int PAT_READ_LEAD = 2;
    localparam int PAT_FIRST_CYCLE = 2048 - PAT_READ_LEAD;
    localparam int PAT_LAST_CYCLE = 2048 + 4 * 359;
    localparam int BEARINGS = 360;
    localparam int RECORD_CYCLE = 3998;

    // Phase
    logic transform;
    logic solving;

    // Schedule
    logic [POSITION_BITS-1:0] position;
    logic [11:0] next_cycle;
    logic        slot_boundary;
    logic        slot_next;
    logic        region_load;
    logic [8:0]  pat_index;
    logic        pat_bearing;
    logic [11:0] read_cycle;
    logic [8:0]  read_index;
    logic        read_bearing;
    logic        pat_read;
    logic        hold_window;
    logic        pat_window;

    // Regions
    logic [8:0]  first_entry;

    // Cursors of the bin list
    logic        read_window;
    logic [7:0]  read_offset;
    logic [8:0]  remaining;
    logic        read;
    logic        record_cursor_window;
    logic [7:0]  record_offset;
    logic        record_request;

    // Solver decodes
    logic [NUM_SOLVERS-1:0] more;
    logic [NUM_SOLVERS-1:0] load_match;
    logic [NUM_SOLVERS-1:0] record_match;

    // Entry after the given one in the bin list
    function automatic logic [8:0] next_entry(
        input logic [8:0] entry,
        input logic [7:0] high0,
        input logic [7:0] low1
    );
        if (~entry[8] & (entry[7:0] == high0)) begin
            return {1'b1, low1};
        end
        return {entry[8], entry[7:0] + 8'd1};
    endfunction

    // Start the FFT with the ingest's event
    assign fft_start = interval_done;
    assign fft_first_interval = interval_number == 2'd0;
    assign ingest_open = ~(transform | solving);

    // Follow the phases of the range cell
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transform <= 1'b0;
            solving <= 1'b0;
            search_start <= 1'b0;
            trailer_take <= 1'b0;
            cell_done <= 1'b0;
            position <= '0;
        end else begin
            transform <= interval_done | (transform & ~fft_done);
            solving <= (interval_done & (interval_number == 2'd3)) | (solving & ~cell_done);
            search_start <= fft_done & solving;
            trailer_take <= solving & (position == POSITION_BITS'(TRAILER_POSITION));
            cell_done <= trailer_take;
            position <= interval_done ? POSITION_BITS'(LOAD_POSITION) : position + POSITION_BITS'(1);
        end
    end

    // Decode the slot cycle of the next cycle
    assign next_cycle = position[11:0];
    assign slot_boundary = next_cycle == 12'd0;
    assign slot_next = slot_boundary ? (remaining != 9'd0) : bin_valid[0];
    assign region_load = solving & (position == POSITION_BITS'(REGION_POSITION));
    assign pat_index = next_cycle[10:2];
    assign pat_bearing = bin_valid[0] & next_cycle[11] & (pat_index < 9'(BEARINGS));

    // Read a bearing's two words two cycles ahead of its step
    // PAT0's word b lies at address b and PAT1's at 512 + b.
    assign read_cycle = next_cycle + 12'(PAT_READ_LEAD);
    assign read_index = read_cycle[10:2];
    assign read_bearing = bin_valid[0] & read_cycle[11] & (read_index < 9'(BEARINGS));
    assign pat_read = read_bearing & ~read_cycle[1];

    // Start the bin list
    assign first_entry = region_valid[0] ? {1'b0, region_low0} : {1'b1, region_low1};

    // Match each solver's slot cycles
    for (genvar i = 0; i < NUM_SOLVERS; i++) begin : g_solver
        assign more[i] = remaining > 9'(i);
        assign load_match[i] = (next_cycle == 12'(HOLD_LOAD_CYCLE + i)) & bin_valid[i];
        assign record_match[i] = (next_cycle == 12'(RECORD_CYCLE + i)) & bin_valid[i];
    end

    assign read = (next_cycle < 12'(NUM_SOLVERS)) & (remaining != 9'd0);
    assign record_request = |record_match;

    // Walk the bin list for the holding reads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_window <= 1'b0;
            read_offset <= '0;
            remaining <= '0;
        end else if (region_load) begin
            {read_window, read_offset} <= first_entry;
            remaining <= record_count;
        end else if (read) begin
            {read_window, read_offset} <= next_entry({read_window, read_offset}, region_high0, region_low1);
            remaining <= remaining - 9'd1;
        end
    end

    // Walk the bin list again for the record requests
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_cursor_window <= 1'b0;
            record_offset <= '0;
        end else if (region_load) begin
            {record_cursor_window, record_offset} <= first_entry;
        end else if (record_request) begin
            {record_cursor_window, record_offset} <= next_entry({record_cursor_window, record_offset}, region_high0, region_low1);
        end
    end

    // Drive the slot events one cycle after their decode
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_valid <= '0;
            slot_start <= 1'b0;
            hold_req_en <= 1'b0;
            hold_req_addr <= '0;
            hold_load <= '0;
            pat_req_en <= 1'b0;
            pat_req_addr <= '0;
            pat_capture_clock_enable <= 1'b0;
            pat_broadcast_clock_enable <= 1'b0;
            pat_valid <= 1'b0;
            record_take <= 1'b0;
            record_solver <= '0;
            record_bin <= '0;
            record_window <= 1'b0;
            hold_window <= 1'b0;
            pat_window <= 1'b0;
        end else begin
            if (slot_boundary) begin
                bin_valid <= more;
            end
            slot_start <= slot_boundary & (remaining != 9'd0);
            hold_req_en <= read;
            hold_req_addr <= {read_window, read_offset} & {9{read}};
            hold_load <= load_match;
            pat_req_en <= pat_read;
            pat_req_addr <= {read_cycle[0], read_index} & {10{pat_read}};
            // Capture in the step's first two cycles and broadcast in its third
            pat_capture_clock_enable <= pat_bearing & ~next_cycle[1];
            pat_broadcast_clock_enable <= pat_bearing & (next_cycle[1:0] == 2'd2);
            pat_valid <= pat_bearing & (next_cycle[1:0] == 2'd3);
            record_take <= record_request;
            record_solver <= next_cycle[1:0] - 2'(RECORD_CYCLE);
            record_bin <= (record_cursor_window ? cfg_window1_start : cfg_window0_start) + {2'b0, record_offset};
            record_window <= record_cursor_window;
            hold_window <= slot_next & (next_cycle <= 12'(HOLD_WINDOW_END));
            pat_window <= bin_valid[0] & (next_cycle >= 12'(PAT_FIRST_CYCLE)) & (next_cycle <= 12'(PAT_LAST_CYCLE));
        end
    end

    // Enable each unit from its start request until its busy register falls
    assign fft_clock_enable = fft_start | fft_busy;
    assign search_clock_enable = search_start | search_busy;
    assign solver_clock_enable = {NUM_SOLVERS{slot_start}} | solver_busy;

    // Enable each memory while one of its users may access it
    assign spec_clock_enable = ingest_clock_enable | fft_clock_enable;
    assign cos_clock_enable = spec_clock_enable;
    assign hold_clock_enable = fft_clock_enable | search_clock_enable | hold_window;
    assign pat_clock_enable = ingest_clock_enable | pat_window;

endmodule
