// Ingest

module bragg_ingest #(
    parameter int NUM_SOLVERS = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_reset_n,
    input  logic [95:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    input  logic        s_axis_tlast,
    output logic        axis_ready,
    input  logic        ingest_open,
    output logic        busy,
    output logic        cell_start,
    output logic        interval_done,
    output logic [1:0]  interval_number,
    output logic        cell_abort,
    input  logic        cell_done,
    output logic [9:0]  cfg_fft_scale,
    output logic [4:0]  cfg_hold_shift,
    output logic [9:0]  cfg_window0_start,
    output logic [9:0]  cfg_window1_start,
    output logic [20:0] cfg_peak_min,
    output logic [3:0]  cfg_null_shift,
    output logic [7:0]  cfg_source_ratio,
    output logic [15:0] cfg_line0,
    output logic [15:0] cfg_line1,
    output logic [15:0] cfg_vscale,
    output logic [15:0] cfg_cell_number,
    output logic        table_flag,
    output logic        readback_valid,
    output logic [63:0] readback_data,
    output logic        spec_req_en,
    output logic        spec_req_write,
    output logic [9:0]  spec_req_addr,
    output logic [31:0] spec_req_wdata0,
    output logic [31:0] spec_req_wdata1,
    output logic [31:0] spec_req_wdata2,
    output logic        cos_req_en,
    output logic        cos_req_write,
    output logic [7:0]  cos_req_addr,
    output logic [31:0] cos_req_wdata,
    input  logic [31:0] cos_rdata,
    output logic        pat0_req_en,
    output logic        pat1_req_en,
    output logic        pat_req_write,
    output logic [8:0]  pat_req_addr,
    output logic [63:0] pat_wdata
);

    typedef enum logic [2:0] {
        STATE_START,
        STATE_SAMPLES,
        STATE_TABLE,
        STATE_DISCARD,
        STATE_CLOSING
    } state_t;

    state_t      state;
    state_t      state_next;
    logic        accept;
    logic        ready_next;

    // Header fields
    logic        marker_ok;
    logic [3:0]  packet_type;
    logic [1:0]  header_number;
    logic [1:0]  header_table;
    logic [7:0]  header_address;
    logic        is_interval;
    logic        is_write;
    logic        is_read;
    logic        is_table;
    logic        number_expected;

    // Packet start outcomes
    logic        start_accept;
    logic        start_samples;
    logic        start_table;
    logic        start_cell;
    logic        start_error;
    logic        start_abort;
    logic        write_execute;
    logic        read_execute;
    logic        write_allowed;

    // Sample interval
    logic        sample_accept;
    logic        last_index;
    logic        sample_done;
    logic        sample_error;
    logic [9:0]  beat_index;
    logic        cell_active;
    logic [1:0]  expected_number;

    // Table loads
    logic        table_write;
    logic        table_beat;
    logic [1:0]  table_select;
    logic [8:0]  table_address;
    logic [63:0] table_data;
    logic        cos_write;
    logic        pat0_write;
    logic        pat1_write;
    logic        pat_write;

    // Window
    logic        window_ready;
    logic        window_busy;
    logic        window_cos_req_en;
    logic [7:0]  window_cos_req_addr;

    // Readback
    logic [7:0]  readback_address;
    logic [31:0] read_value;

    // Decode the beat as a packet start
    assign marker_ok = (s_axis_tdata[95:80] == 16'hB7A6) & (s_axis_tdata[47:32] == 16'h4A5C);
    assign packet_type = s_axis_tdata[79:76];
    assign header_number = s_axis_tdata[75:74];
    assign header_table = s_axis_tdata[73:72];
    assign header_address = s_axis_tdata[71:64];

    assign is_interval = marker_ok & (packet_type == 4'd0);
    assign is_write = marker_ok & (packet_type == 4'd1);
    assign is_read = marker_ok & (packet_type == 4'd2);
    assign is_table = marker_ok & (packet_type == 4'd3) & (header_table != 2'd3);
    assign number_expected = header_number == expected_number;

    assign accept = axis_ready & s_axis_tvalid;
    assign start_accept = accept & (state == STATE_START);
    assign sample_accept = accept & (state == STATE_SAMPLES);
    assign table_write = accept & (state == STATE_TABLE);

    // Decide the outcome of a packet start
    assign write_execute = is_write & s_axis_tlast & write_allowed;
    assign read_execute = is_read & s_axis_tlast;
    assign start_table = is_table & ~s_axis_tlast;
    assign start_samples = is_interval & ~s_axis_tlast & ((header_number == 2'd0) | number_expected);
    assign start_cell = is_interval & ~s_axis_tlast & (header_number == 2'd0);
    assign start_error = ~(write_execute | read_execute | start_table | (is_interval & ~s_axis_tlast & number_expected));
    assign start_abort = cell_active & is_interval & (s_axis_tlast | ~number_expected);

    // Check the length of a sample interval
    assign last_index = beat_index == 10'd1023;
    assign sample_done = last_index & s_axis_tlast;
    assign sample_error = last_index ^ s_axis_tlast;

    // Next parser state
    always_comb begin
        state_next = state;
        case (state)
            STATE_START: begin
                if (accept & ~s_axis_tlast) begin
                    if (start_samples) begin
                        state_next = STATE_SAMPLES;
                    end else if (start_table) begin
                        state_next = STATE_TABLE;
                    end else begin
                        state_next = STATE_DISCARD;
                    end
                end
            end
            STATE_SAMPLES: begin
                if (sample_done) begin
                    state_next = STATE_CLOSING;
                end else if (sample_error) begin
                    state_next = s_axis_tlast ? STATE_START : STATE_DISCARD;
                end
            end
            STATE_TABLE, STATE_DISCARD: begin
                if (s_axis_tlast) begin
                    state_next = STATE_START;
                end
            end
            default: begin
                if (!ingest_open) begin
                    state_next = STATE_START;
                end
            end
        endcase
    end

    // Raise ready every second cycle while the next beat can be taken
    assign ready_next = ~axis_ready & ingest_open & (state != STATE_CLOSING) & ((state != STATE_SAMPLES) | window_ready);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_START;
            axis_ready <= 1'b0;
        end else begin
            if (accept | (state == STATE_CLOSING)) begin
                state <= state_next;
            end
            axis_ready <= ready_next;
        end
    end

    // Track the range cell in progress
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cell_active <= 1'b0;
            expected_number <= '0;
            interval_number <= '0;
            beat_index <= '0;
        end else begin
            if (start_accept & start_abort) begin
                cell_active <= 1'b0;
                expected_number <= '0;
            end
            if (start_accept & start_cell) begin
                cell_active <= 1'b1;
            end
            if (start_accept & start_samples) begin
                interval_number <= header_number;
                beat_index <= '0;
            end
            if (sample_accept) begin
                beat_index <= beat_index + 10'd1;
            end
            if (sample_accept & sample_done) begin
                cell_active <= interval_number != 2'd3;
                expected_number <= interval_number + 2'd1;
            end
            if (sample_accept & sample_error) begin
                cell_active <= 1'b0;
                expected_number <= '0;
            end
        end
    end

    // Pulse the events for one cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cell_start <= 1'b0;
            interval_done <= 1'b0;
            cell_abort <= 1'b0;
            readback_valid <= 1'b0;
            readback_address <= '0;
        end else begin
            cell_start <= start_accept & start_cell;
            interval_done <= sample_accept & sample_done;
            cell_abort <= (start_accept & start_abort) | (sample_accept & sample_error);
            readback_valid <= start_accept & read_execute;
            if (start_accept & read_execute) begin
                readback_address <= header_address;
            end
        end
    end

    assign readback_data = {4'h3, readback_address, 20'h0, read_value};

    // Register file
    bragg_ingest_registers #(
        .NUM_SOLVERS(NUM_SOLVERS)
    ) u_registers (
        .clk(clk),
        .rst_n(rst_n),
        .write_enable(start_accept & write_execute),
        .write_address(header_address),
        .write_data(s_axis_tdata[31:0]),
        .write_allowed(write_allowed),
        .read_address(readback_address),
        .read_value(read_value),
        .copy_enable(start_accept & start_cell),
        .cell_number(s_axis_tdata[63:48]),
        .error((start_accept & start_error) | (sample_accept & sample_error)),
        .cell_done(cell_done),
        .cfg_fft_scale(cfg_fft_scale),
        .cfg_hold_shift(cfg_hold_shift),
        .cfg_window0_start(cfg_window0_start),
        .cfg_window1_start(cfg_window1_start),
        .cfg_peak_min(cfg_peak_min),
        .cfg_null_shift(cfg_null_shift),
        .cfg_source_ratio(cfg_source_ratio),
        .cfg_line0(cfg_line0),
        .cfg_line1(cfg_line1),
        .cfg_vscale(cfg_vscale),
        .cfg_cell_number(cfg_cell_number)
    );

    // Note the table of a load and the range cell's table flag
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_select <= '0;
            table_flag <= 1'b0;
        end else begin
            if (start_accept & start_table) begin
                table_select <= header_table;
            end
            if (start_accept & start_cell) begin
                table_flag <= 1'b0;
            end else if (table_write) begin
                table_flag <= 1'b1;
            end
        end
    end

    // Write only beats that the port transferred
    // The reset clears the parser's state and table_select in the cycle in
    // which rst_n falls, on untimed paths that would reach these registers
    // late. The rst_n pin holds s_axis_tready low in that cycle, so its AND
    // keeps every write decision low on a timed path before they change.
    assign table_beat = table_write & port_reset_n;

    // Load tables one word a beat; the address moves on after each write
    // The write registers take no reset, so that a word whose beat was
    // accepted before rst_n falls is still written. No beat is accepted in
    // reset, so they are idle from the first edge that samples it.
    always_ff @(posedge clk) begin
        if (start_accept & start_table) begin
            table_address <= s_axis_tdata[56:48];
        end else if (pat_write | cos_write) begin
            table_address <= table_address + 9'd1;
        end
        table_data <= table_beat ? s_axis_tdata[63:0] : 64'b0;
        cos_write <= table_beat & (table_select == 2'd0);
        pat0_write <= table_beat & (table_select == 2'd1);
        pat1_write <= table_beat & (table_select == 2'd2);
    end

    assign pat_write = pat0_write | pat1_write;

    assign pat0_req_en = pat0_write;
    assign pat1_req_en = pat1_write;
    assign pat_req_write = pat_write;
    assign pat_req_addr = table_address & {9{pat_write}};
    assign pat_wdata = table_data & {64{pat_write}};

    // Window
    bragg_ingest_window u_window (
        .clk(clk),
        .rst_n(rst_n),
        .fetch_enable(state == STATE_SAMPLES),
        .sample_accept(sample_accept),
        .sample_index(beat_index),
        .sample_data(s_axis_tdata),
        .window_ready(window_ready),
        .busy(window_busy),
        .cos_req_en(window_cos_req_en),
        .cos_req_addr(window_cos_req_addr),
        .cos_rdata(cos_rdata),
        .spec_req_en(spec_req_en),
        .spec_req_write(spec_req_write),
        .spec_req_addr(spec_req_addr),
        .spec_req_wdata0(spec_req_wdata0),
        .spec_req_wdata1(spec_req_wdata1),
        .spec_req_wdata2(spec_req_wdata2)
    );

    // Share COS between window reads and table writes
    assign cos_req_en = window_cos_req_en | cos_write;
    assign cos_req_write = cos_write;
    assign cos_req_addr = window_cos_req_addr | (table_address[7:0] & {8{cos_write}});
    assign cos_req_wdata = table_data[31:0] & {32{cos_write}};

    assign busy = (state != STATE_START) | window_busy | cell_start | interval_done | cell_abort | readback_valid | cos_write | pat_write;

endmodule
