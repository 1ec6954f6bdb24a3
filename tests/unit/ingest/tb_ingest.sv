// Ingest unit testbench

`timescale 1ns/1ps

module tb_ingest;

    localparam int INTERVALS = 4;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        reset_n;
    logic        ingest_clock;
    logic [95:0] tdata = '0;
    logic        tvalid = 1'b0;
    logic        tlast = 1'b0;
    logic        axis_ready;
    logic        ingest_open = 1'b1;
    logic        busy;
    logic        cell_start;
    logic        interval_done;
    logic [1:0]  interval_number;
    logic        cell_abort;
    logic        cell_done = 1'b0;
    logic [9:0]  cfg_fft_scale;
    logic [4:0]  cfg_hold_shift;
    logic [9:0]  cfg_window0_start;
    logic [9:0]  cfg_window1_start;
    logic [20:0] cfg_peak_min;
    logic [3:0]  cfg_null_shift;
    logic [7:0]  cfg_source_ratio;
    logic [15:0] cfg_line0;
    logic [15:0] cfg_line1;
    logic [15:0] cfg_vscale;
    logic [15:0] cfg_cell_number;
    logic        table_flag;
    logic        readback_valid;
    logic [63:0] readback_data;
    logic        spec_req_en;
    logic        spec_req_write;
    logic [9:0]  spec_req_addr;
    logic [31:0] spec_req_wdata0;
    logic [31:0] spec_req_wdata1;
    logic [31:0] spec_req_wdata2;
    logic        cos_req_en;
    logic        cos_req_write;
    logic [7:0]  cos_req_addr;
    logic [31:0] cos_req_wdata;
    logic [31:0] cos_rdata;
    logic        pat0_req_en;
    logic        pat1_req_en;
    logic        pat_req_write;
    logic [8:0]  pat_req_addr;
    logic [63:0] pat_wdata;

    // Vectors from the reference model
    logic [31:0] cos_words [256];
    logic [95:0] samples [INTERVALS][1024];
    logic [95:0] spec_words [INTERVALS][1024];
    logic [95:0] load_buffer [1024];

    // Bench state
    int          failures = 0;
    int          cycle = 0;
    bit          stalls = 1'b0;
    bit          closing = 1'b0;
    bit          beat_is_sample = 1'b0;
    int          spec_set = -1;
    int          spec_writes = 0;
    int          cell_starts = 0;
    int          cell_aborts = 0;
    int          intervals_done = 0;
    int          readbacks = 0;
    logic [2:0]  sample_pipe = '0;
    bit          ready_before = 1'b0;
    int          first_sample_cycle = 0;
    int          last_sample_cycle = 0;
    int          header_cycle = 0;

    // Expected table writes and readbacks, in order
    logic [74:0] table_expected [$];
    logic [63:0] readback_expected [$];

    // Register model
    logic [31:0] live [16];
    int          errors = 0;
    int          cells = 0;

    always #5 clk = ~clk;

    always @(posedge clk) cycle <= cycle + 1;

    bragg_reset_sync u_reset_sync (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(1'b0),
        .reset_n(reset_n)
    );

    bragg_clock_gate u_gate (
        .clk(clk),
        .enable(ingest_open | cell_done | busy),
        .test_enable(1'b0),
        .gated_clock(ingest_clock)
    );

    bragg_ingest dut (
        .clk(ingest_clock),
        .rst_n(reset_n),
        .port_reset_n(rst_n),
        .s_axis_tdata(tdata),
        .s_axis_tvalid(tvalid),
        .s_axis_tlast(tlast),
        .axis_ready(axis_ready),
        .ingest_open(ingest_open),
        .busy(busy),
        .cell_start(cell_start),
        .interval_done(interval_done),
        .interval_number(interval_number),
        .cell_abort(cell_abort),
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
        .cfg_cell_number(cfg_cell_number),
        .table_flag(table_flag),
        .readback_valid(readback_valid),
        .readback_data(readback_data),
        .spec_req_en(spec_req_en),
        .spec_req_write(spec_req_write),
        .spec_req_addr(spec_req_addr),
        .spec_req_wdata0(spec_req_wdata0),
        .spec_req_wdata1(spec_req_wdata1),
        .spec_req_wdata2(spec_req_wdata2),
        .cos_req_en(cos_req_en),
        .cos_req_write(cos_req_write),
        .cos_req_addr(cos_req_addr),
        .cos_req_wdata(cos_req_wdata),
        .cos_rdata(cos_rdata),
        .pat0_req_en(pat0_req_en),
        .pat1_req_en(pat1_req_en),
        .pat_req_write(pat_req_write),
        .pat_req_addr(pat_req_addr),
        .pat_wdata(pat_wdata)
    );

    // COS is the one memory that the ingest reads back
    bragg_sram_256x32 u_cos (
        .clk(clk),
        .rst_n(reset_n),
        .req_en(cos_req_en),
        .req_write(cos_req_write),
        .req_addr(cos_req_addr),
        .req_wdata(cos_req_wdata),
        .rdata(cos_rdata)
    );

    task automatic fail(input string message);
        failures++;
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
    endtask

    // Watch the outputs in the middle of every cycle
    always @(negedge clk) begin
        if (rst_n && reset_n) begin
            if (axis_ready && tvalid && (closing || !ingest_open)) begin
                fail("beat accepted while the ingest is closed");
            end
            if (axis_ready && ready_before) begin
                fail("ready high in two consecutive cycles");
            end

            // A windowed beat is written between edges 2 and 3 after its own
            if (spec_req_en !== sample_pipe[2]) begin
                fail($sformatf("SPEC write %0b where the pipeline expects %0b", spec_req_en, sample_pipe[2]));
            end
            if (spec_req_en) begin
                spec_writes++;
                if (!spec_req_write) begin
                    fail("SPEC request is not a write");
                end
                if (spec_set >= 0 && {spec_req_wdata2, spec_req_wdata1, spec_req_wdata0} !== spec_words[spec_set][spec_req_addr]) begin
                    fail($sformatf("SPEC address %0d: %h, model %h", spec_req_addr, {spec_req_wdata2, spec_req_wdata1, spec_req_wdata0}, spec_words[spec_set][spec_req_addr]));
                end
            end else if (spec_req_addr != 0 || spec_req_wdata0 != 0 || spec_req_wdata1 != 0 || spec_req_wdata2 != 0) begin
                fail("SPEC request fields not zero while idle");
            end

            // Table writes in order
            if (cos_req_write || pat0_req_en || pat1_req_en) begin
                logic [74:0] seen;
                seen = {cos_req_write ? 2'd0 : (pat0_req_en ? 2'd1 : 2'd2), cos_req_write ? {1'b0, cos_req_addr} : pat_req_addr, cos_req_write ? {32'b0, cos_req_wdata} : pat_wdata};
                if (table_expected.size() == 0) begin
                    fail("unexpected table write");
                end else if (seen !== table_expected[0]) begin
                    fail($sformatf("table write %h, expected %h", seen, table_expected[0]));
                    void'(table_expected.pop_front());
                end else begin
                    void'(table_expected.pop_front());
                end
                if (cos_req_write && !cos_req_en) begin
                    fail("COS write without enable");
                end
                if ((pat0_req_en || pat1_req_en) && !pat_req_write) begin
                    fail("PAT request is not a write");
                end
            end
            if (!cos_req_en && (cos_req_addr != 0 || cos_req_wdata != 0)) begin
                fail("COS request fields not zero while idle");
            end
            if (!pat_req_write && (pat_req_addr != 0 || pat_wdata != 0)) begin
                fail("PAT request fields not zero while idle");
            end

            // Readback records in order
            if (readback_valid) begin
                readbacks++;
                if (readback_expected.size() == 0) begin
                    fail("unexpected readback");
                end else begin
                    if (readback_data !== readback_expected[0]) begin
                        fail($sformatf("readback %h, expected %h", readback_data, readback_expected[0]));
                    end
                    void'(readback_expected.pop_front());
                end
            end

            // Count the events
            if (cell_start) begin
                cell_starts++;
            end
            if (cell_abort) begin
                cell_aborts++;
            end
            if (interval_done) begin
                intervals_done++;
                if (!sample_pipe[0]) begin
                    fail("interval_done is not in the cycle after the last beat");
                end
            end

            // Follow the accepted sample beats
            sample_pipe <= {sample_pipe[1:0], axis_ready & tvalid & beat_is_sample};
            if (axis_ready && tvalid && beat_is_sample) begin
                last_sample_cycle = cycle;
            end
        end else begin
            sample_pipe <= '0;
            if (axis_ready) begin
                fail("ready high in reset");
            end
        end
        ready_before <= axis_ready;
    end

    function automatic logic [95:0] header(input int kind, input int number, input int table_id, input int address, input int field, input logic [31:0] data);
        return {16'hB7A6, 4'(kind), 2'(number), 2'(table_id), 8'(address), 16'(field), 16'h4A5C, data};
    endfunction

    // Send one beat, with a random gap ahead when stalls are on
    task automatic send(input logic [95:0] data, input logic last, input bit sample);
        int gap;
        gap = 0;
        if (stalls) begin
            gap = ($urandom_range(0, 7) == 0) ? 8 : $urandom_range(0, 3);
        end
        repeat (gap) begin
            tvalid = 1'b0;
            @(negedge clk);
        end
        tdata = data;
        tlast = last;
        tvalid = 1'b1;
        beat_is_sample = sample;
        while (!axis_ready) begin
            @(negedge clk);
        end
        @(negedge clk);
        tvalid = 1'b0;
        beat_is_sample = 1'b0;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic write_register(input int address, input logic [31:0] value);
        send(header(1, 0, 0, address, 0, value), 1'b1, 1'b0);
        case (address)
            1: live[1] = value & 32'h3FF;
            2: live[2] = value & 32'h1F;
            3: live[3] = value & 32'h3FF;
            4: live[4] = value & 32'h3FF;
            5: live[5] = value & 32'h1FFFFF;
            6: live[6] = value & 32'hF;
            7: live[7] = value & 32'hFF;
            8: live[8] = value & 32'hFFFF;
            9: live[9] = value & 32'hFFFF;
            10: live[10] = value & 32'hFFFF;
            default: errors++;
        endcase
    endtask

    function automatic logic [31:0] register_value(input int address);
        case (address)
            0: return 32'h4252_0102;
            16: return 32'(errors > 65535 ? 65535 : errors);
            17: return 32'(cells % 65536);
            default: return (address >= 1 && address <= 10) ? live[address] : 32'h0;
        endcase
    endfunction

    task automatic read_register(input int address);
        readback_expected.push_back({4'h3, 8'(address), 20'h0, register_value(address)});
        send(header(2, 0, 0, address, 0, 32'h0), 1'b1, 1'b0);
    endtask

    task automatic check_errors(input string step);
        read_register(16);
        idle(4);
        if (readback_expected.size() != 0) begin
            fail($sformatf("%s: ERRORS read not answered", step));
        end
        $display("step %s: ERRORS %0d", step, errors);
    endtask

    // Load a table from a start address with words that wrap
    task automatic load_table(input int table_id, input int start, input int count, input int seed);
        logic [63:0] word;
        int depth;
        depth = table_id == 0 ? 256 : 512;
        send(header(3, 0, table_id, 0, start, 32'h0), 1'b0, 1'b0);
        for (int j = 0; j < count; j++) begin
            if (table_id == 0) begin
                word = {$urandom(), cos_words[(start + j) % depth]};
            end else begin
                word = {$urandom() ^ seed, $urandom()};
            end
            table_expected.push_back({2'(table_id), 9'((start + j) % depth), table_id == 0 ? {32'b0, word[31:0]} : word});
            send({32'hFFFF_FFFF, word}, j == count - 1, 1'b0);
        end
    endtask

    // Send one sample interval; a short count ends it early and a long one leaves tlast low
    task automatic send_interval(input int number, input int cell_id, input int set, input int count, input bit last_on_final);
        send(header(0, number, 0, 0, cell_id, 32'h0), 1'b0, 1'b0);
        header_cycle = cycle;
        for (int n = 0; n < count; n++) begin
            send(samples[set][n], (n == count - 1) && last_on_final, 1'b1);
            if (n == 0) begin
                first_sample_cycle = last_sample_cycle;
            end
        end
    endtask

    // Close the ingest after an interval as control would, late at times, with a read waiting behind the last beat
    task automatic close_after_interval(input int hold);
        readback_expected.push_back({4'h3, 8'h00, 20'h0, register_value(0)});
        tdata = header(2, 0, 0, 0, 0, 32'h0);
        tlast = 1'b1;
        tvalid = 1'b1;
        closing = 1'b1;
        idle(1 + $urandom_range(0, 4));
        ingest_open = 1'b0;
        idle(hold);
        ingest_open = 1'b1;
        closing = 1'b0;
        while (!axis_ready) begin
            @(negedge clk);
        end
        @(negedge clk);
        tvalid = 1'b0;
    endtask

    task automatic check_cell_copies();
        if (cfg_fft_scale != live[1][9:0] || cfg_hold_shift != live[2][4:0] || cfg_window0_start != live[3][9:0]
            || cfg_window1_start != live[4][9:0] || cfg_peak_min != live[5][20:0] || cfg_null_shift != live[6][3:0]
            || cfg_source_ratio != live[7][7:0] || cfg_line0 != live[8][15:0] || cfg_line1 != live[9][15:0]
            || cfg_vscale != live[10][15:0]) begin
            fail("cell copies differ from the registers");
        end
    endtask

    task automatic reset_registers();
        live[1] = 32'h3FF;
        live[2] = 32'd8;
        live[3] = 32'd665;
        live[4] = 32'd103;
        live[5] = 32'd64;
        live[6] = 32'd4;
        live[7] = 32'h40;
        live[8] = 32'hC6C0;
        live[9] = 32'h39C0;
        live[10] = 32'h1000;
        errors = 0;
        cells = 0;
    endtask

    task automatic apply_reset(input int cycles);
        rst_n = 1'b0;
        tvalid = 1'b0;
        idle(cycles);
        rst_n = 1'b1;
        reset_registers();
        idle(3);
    endtask

    // A whole range cell of four intervals, with the trailer's cell_done
    task automatic range_cell(input int cell_id);
        int starts;
        int done;
        starts = cell_starts;
        done = intervals_done;
        for (int k = 0; k < INTERVALS; k++) begin
            spec_set = k;
            send_interval(k, cell_id, k, 1024, 1'b1);
            if (k == 0) begin
                check_cell_copies();
                if (cfg_cell_number != 16'(cell_id)) begin
                    fail("cell number not copied");
                end
                if (table_flag) begin
                    fail("table flag not cleared at interval 0");
                end
            end
            close_after_interval(k == 3 ? 40 : 12);
        end
        if (cell_starts != starts + 1 || intervals_done != done + 4) begin
            fail($sformatf("range cell %0d: %0d starts, %0d intervals", cell_id, cell_starts - starts, intervals_done - done));
        end
        ingest_open = 1'b0;
        idle(2);
        cell_done = 1'b1;
        idle(1);
        cell_done = 1'b0;
        cells++;
        idle(2);
        ingest_open = 1'b1;
        spec_set = -1;
    endtask

    initial begin
        int aborts;
        int writes;
        string vectors;

        // Read the vectors, and spoil one word where the bench is to be seen failing
        if (!$value$plusargs("vectors=%s", vectors)) begin
            vectors = "build/unit_ingest/vectors";
        end
        $readmemh({vectors, "/cos.hex"}, cos_words);
        for (int k = 0; k < INTERVALS; k++) begin
            $readmemh($sformatf("%s/samples%0d.hex", vectors, k), load_buffer);
            samples[k] = load_buffer;
            $readmemh($sformatf("%s/spec%0d.hex", vectors, k), load_buffer);
            spec_words[k] = load_buffer;
        end
        if ($test$plusargs("spoil")) begin
            spec_words[2][5][0] = ~spec_words[2][5][0];
        end
        reset_registers();

        // Reset
        idle(10);
        rst_n = 1'b1;
        idle(3);
        $display("step reset: released at cycle %0d", cycle);

        // Tables, the cosine table wrapping from address 200
        load_table(0, 200, 256, 0);
        load_table(1, 510, 5, 1);
        load_table(2, 7, 3, 2);
        idle(6);
        if (table_expected.size() != 0) begin
            fail("table writes missing");
        end
        if (!table_flag) begin
            fail("table flag not set by a load");
        end
        $display("step tables: loaded");

        // Registers, written and read back
        for (int address = 1; address <= 10; address++) begin
            write_register(address, $urandom());
        end
        for (int address = 0; address <= 18; address++) begin
            read_register(address);
        end
        read_register(255);
        idle(6);
        $display("step registers: %0d readbacks", readbacks);

        // One range cell at full rate
        range_cell(16'h1234);
        if (last_sample_cycle - first_sample_cycle != 2 * 1023) begin
            fail($sformatf("interval took %0d cycles from its first to its last beat", last_sample_cycle - first_sample_cycle));
        end
        $display("step full rate: first beat %0d cycles after the header, %0d cycles to the last", first_sample_cycle - header_cycle, last_sample_cycle - first_sample_cycle);
        read_register(17);
        check_errors("range cell");

        // Malformed packets
        aborts = cell_aborts;
        send(96'h1, 1'b0, 1'b0);
        send(96'h2, 1'b1, 1'b0);
        errors++;
        send(header(5, 0, 0, 0, 0, 0), 1'b1, 1'b0);
        errors++;
        send(header(3, 0, 3, 0, 0, 0), 1'b0, 1'b0);
        send(96'h3, 1'b1, 1'b0);
        errors++;
        send(header(1, 0, 0, 3, 0, 32'h55), 1'b0, 1'b0);
        send(96'h4, 1'b1, 1'b0);
        errors++;
        write_register(0, 32'h1);
        write_register(16, 32'h1);
        write_register(32, 32'h1);
        send(header(2, 0, 0, 3, 0, 0), 1'b0, 1'b0);
        send(96'h5, 1'b0, 1'b0);
        send(96'h6, 1'b1, 1'b0);
        errors++;
        send(header(3, 0, 1, 0, 0, 0), 1'b1, 1'b0);
        errors++;
        send(header(0, 0, 0, 0, 0, 0), 1'b1, 1'b0);
        errors++;
        send(header(0, 2, 0, 0, 0, 0), 1'b0, 1'b0);
        send(96'h7, 1'b1, 1'b0);
        errors++;
        idle(4);
        check_errors("malformed");
        if (cell_aborts != aborts) begin
            fail("abort without a range cell in progress");
        end

        // Intervals that abandon a range cell
        stalls = 1'b1;
        writes = spec_writes;
        send_interval(0, 1, 0, 100, 1'b1);
        errors++;
        idle(4);
        if (spec_writes != writes + 100) begin
            fail("truncated interval did not write its beats");
        end
        send_interval(0, 2, 0, 1024, 1'b0);
        send(96'h8, 1'b1, 1'b0);
        errors++;
        idle(4);
        spec_set = 0;
        send_interval(0, 3, 0, 1024, 1'b1);
        close_after_interval(5);
        spec_set = -1;
        send(header(0, 3, 0, 0, 0, 0), 1'b0, 1'b0);
        send(96'h9, 1'b1, 1'b0);
        errors++;
        idle(4);
        send_interval(0, 4, 0, 1024, 1'b1);
        close_after_interval(5);
        send(header(0, 0, 0, 0, 5, 0), 1'b1, 1'b0);
        errors++;
        idle(4);
        send_interval(0, 6, 0, 1024, 1'b1);
        close_after_interval(5);
        send_interval(0, 7, 0, 10, 1'b0);
        errors++;
        send(header(0, 1, 0, 0, 0, 0), 1'b0, 1'b1);
        send(96'ha, 1'b1, 1'b1);
        errors++;
        idle(4);
        check_errors("abandoned cells");
        if (cell_aborts != aborts + 6) begin
            fail($sformatf("%0d aborts, expected 6", cell_aborts - aborts));
        end

        // Table load between intervals sets the flag for the cell in progress
        spec_set = 0;
        send_interval(0, 8, 0, 1024, 1'b1);
        close_after_interval(5);
        spec_set = -1;
        if (table_flag) begin
            fail("table flag set without a load");
        end
        load_table(0, 0, 256, 0);
        write_register(3, 32'd5);
        if (!table_flag) begin
            fail("table flag not set between intervals");
        end
        spec_set = 1;
        send_interval(1, 8, 1, 1024, 1'b1);
        close_after_interval(5);
        spec_set = -1;
        if (cfg_window0_start == 10'd5) begin
            fail("register write reached the cell copy");
        end
        stalls = 1'b0;

        // Reset in the middle of an interval; the stream goes on inside the packet
        send_interval(0, 9, 0, 300, 1'b0);
        apply_reset(8);
        for (int n = 300; n < 1024; n++) begin
            send(samples[0][n], n == 1023, 1'b0);
        end
        errors++;
        send(header(0, 1, 0, 0, 0, 0), 1'b0, 1'b0);
        send(96'hb, 1'b1, 1'b0);
        errors++;
        check_errors("reset");
        range_cell(16'h0BAD);
        read_register(17);

        // Saturate ERRORS
        for (int n = 0; n < 65540; n++) begin
            send(96'hc, 1'b1, 1'b0);
            errors++;
        end
        check_errors("saturation");

        idle(10);
        if (readback_expected.size() != 0) begin
            fail("readbacks missing");
        end
        $display("FIGURE ingest_spec_writes %0d", spec_writes);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d failures", failures);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #20ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
