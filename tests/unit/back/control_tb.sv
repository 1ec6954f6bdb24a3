// Control unit bench, with the search, the output unit, the memories and the gates

module control_tb #(
    parameter int NUM_SOLVERS = 2
);

    localparam int N = NUM_SOLVERS;
    localparam int SLOTS = (256 + N - 1) / N;
    localparam int TRAILER_EDGE = 35712 + 4096 * SLOTS;
    localparam int LONG_FFT = 23072;
    localparam int SHORT_FFT = 300;
    localparam int SEARCH_CYCLES = 1029;

    // Clock, reset and ingest side
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        interval_done = 1'b0;
    logic [1:0]  interval_number = '0;
    logic        ingest_open;
    logic        cell_done;
    logic        ingest_clock_enable;
    logic [9:0]  cfg_window0_start = '0;
    logic [9:0]  cfg_window1_start = '0;
    logic [15:0] cfg_line0 = '0;
    logic [15:0] cfg_line1 = '0;
    logic [15:0] cfg_vscale = '0;
    logic [15:0] cfg_cell_number = '0;
    logic        table_flag = 1'b0;

    // FFT stand-in
    logic        fft_start;
    logic        fft_first_interval;
    logic        fft_busy;
    logic        fft_done;
    logic        fft_saturated = 1'b0;
    logic        hold_saturated = 1'b0;
    int          fft_count;
    int          fft_length = SHORT_FFT;

    // Search
    logic        search_start;
    logic        search_busy;
    logic [1:0]  region_valid;
    logic [1:0]  region_capped;
    logic [7:0]  region_low0;
    logic [7:0]  region_high0;
    logic [7:0]  region_low1;
    logic [7:0]  region_high1;
    logic        search_hold_req_en;
    logic [8:0]  search_hold_req_addr;

    // Memories
    logic        hold_req_en;
    logic [8:0]  hold_req_addr;
    logic        pat_req_en;
    logic [8:0]  pat_req_addr;
    logic [63:0] hold_rdata0;
    logic [63:0] hold_rdata1;
    logic [63:0] hold_rdata2;
    logic [63:0] pat_rdata0;
    logic [63:0] pat_rdata1;

    // Solvers
    logic             slot_start;
    logic [N-1:0]     bin_valid;
    logic [N-1:0]     hold_load;
    logic             pat_valid;
    logic [N-1:0]     solver_busy;
    logic [N-1:0]     result_valid;
    logic [2*N-1:0]   result_sources;
    logic [9*N-1:0]   result_bearing1;
    logic [9*N-1:0]   result_bearing2;

    // Output unit
    logic        record_take;
    logic [1:0]  record_solver;
    logic [9:0]  record_bin;
    logic        record_window;
    logic        trailer_take;
    logic [8:0]  record_count;
    logic        m_rec_valid;
    logic [63:0] m_rec_data;

    // Clock enables and gated clocks
    logic         fft_clock_enable;
    logic         search_clock_enable;
    logic [N-1:0] solver_clock_enable;
    logic         spec_clock_enable;
    logic         cos_clock_enable;
    logic         hold_clock_enable;
    logic         pat_clock_enable;
    logic         fft_clock;
    logic         search_clock;
    logic [N-1:0] solver_clock;
    logic         hold_clock;
    logic         pat_clock;

    // Case under test, with the trailer one cycle late in a spoiled run
    int          trailer_cycle = TRAILER_EDGE;
    int          t = 0;
    int          phase = -1;
    int          entries = 0;
    int          slots_run = 0;
    int          entry_address [256];
    int          entry_bin [256];
    bit          entry_window [256];
    bit [1:0]    case_valid;
    bit [1:0]    case_capped;
    logic [63:0] hold1 [512];
    logic [63:0] hold2 [512];
    int          errors = 0;
    int          records = 0;

    always #5 clk = ~clk;

    assign ingest_clock_enable = ingest_open | cell_done;

    bragg_control #(
        .NUM_SOLVERS(N)
    ) dut (
        .clk(clk),
        .rst_n(rst_n),
        .interval_done(interval_done),
        .interval_number(interval_number),
        .ingest_open(ingest_open),
        .cell_done(cell_done),
        .ingest_clock_enable(ingest_clock_enable),
        .cfg_window0_start(cfg_window0_start),
        .cfg_window1_start(cfg_window1_start),
        .fft_start(fft_start),
        .fft_first_interval(fft_first_interval),
        .fft_busy(fft_busy),
        .fft_done(fft_done),
        .search_start(search_start),
        .search_busy(search_busy),
        .region_valid(region_valid),
        .region_low0(region_low0),
        .region_high0(region_high0),
        .region_low1(region_low1),
        .region_high1(region_high1),
        .hold_req_en(hold_req_en),
        .hold_req_addr(hold_req_addr),
        .pat_req_en(pat_req_en),
        .pat_req_addr(pat_req_addr),
        .slot_start(slot_start),
        .bin_valid(bin_valid),
        .hold_load(hold_load),
        .pat_valid(pat_valid),
        .solver_busy(solver_busy),
        .record_take(record_take),
        .record_solver(record_solver),
        .record_bin(record_bin),
        .record_window(record_window),
        .trailer_take(trailer_take),
        .record_count(record_count),
        .fft_clock_enable(fft_clock_enable),
        .search_clock_enable(search_clock_enable),
        .solver_clock_enable(solver_clock_enable),
        .spec_clock_enable(spec_clock_enable),
        .cos_clock_enable(cos_clock_enable),
        .hold_clock_enable(hold_clock_enable),
        .pat_clock_enable(pat_clock_enable)
    );

    // Gates
    bragg_clock_gate u_fft_gate (.clk(clk), .enable(fft_clock_enable), .test_enable(1'b0), .gated_clock(fft_clock));
    bragg_clock_gate u_search_gate (.clk(clk), .enable(search_clock_enable), .test_enable(1'b0), .gated_clock(search_clock));
    bragg_clock_gate u_hold_gate (.clk(clk), .enable(hold_clock_enable), .test_enable(1'b0), .gated_clock(hold_clock));
    bragg_clock_gate u_pat_gate (.clk(clk), .enable(pat_clock_enable), .test_enable(1'b0), .gated_clock(pat_clock));

    // FFT stand-in, done in cycle fft_length after the last beat
    always @(posedge fft_clock or negedge rst_n) begin
        if (!rst_n) begin
            fft_busy <= 1'b0;
            fft_count <= 0;
        end else if (fft_start) begin
            fft_busy <= 1'b1;
            fft_count <= 2;
        end else if (fft_busy) begin
            fft_count <= fft_count + 1;
            if (fft_count == fft_length) begin
                fft_busy <= 1'b0;
            end
        end
    end

    assign fft_done = fft_busy & (fft_count == fft_length);

    bragg_search u_search (
        .clk(search_clock),
        .rst_n(rst_n),
        .start(search_start),
        .cfg_peak_min(21'd1),
        .cfg_null_shift(4'd1),
        .hold_req_en(search_hold_req_en),
        .hold_req_addr(search_hold_req_addr),
        .hold_rdata0(hold_rdata0),
        .busy(search_busy),
        .region_valid(region_valid),
        .region_capped(region_capped),
        .region_low0(region_low0),
        .region_high0(region_high0),
        .region_low1(region_low1),
        .region_high1(region_high1)
    );

    bragg_sram_512x64 u_hold0 (
        .clk(hold_clock),
        .rst_n(rst_n),
        .req_en(search_hold_req_en | hold_req_en),
        .req_write(1'b0),
        .req_addr(search_hold_req_addr | hold_req_addr),
        .req_wdata('0),
        .rdata(hold_rdata0)
    );

    bragg_sram_512x64 u_hold1 (.clk(hold_clock), .rst_n(rst_n), .req_en(hold_req_en), .req_write(1'b0),
                               .req_addr(hold_req_addr), .req_wdata('0), .rdata(hold_rdata1));
    bragg_sram_512x64 u_hold2 (.clk(hold_clock), .rst_n(rst_n), .req_en(hold_req_en), .req_write(1'b0),
                               .req_addr(hold_req_addr), .req_wdata('0), .rdata(hold_rdata2));
    bragg_sram_512x64 u_pat0 (.clk(pat_clock), .rst_n(rst_n), .req_en(pat_req_en), .req_write(1'b0),
                              .req_addr(pat_req_addr), .req_wdata('0), .rdata(pat_rdata0));
    bragg_sram_512x64 u_pat1 (.clk(pat_clock), .rst_n(rst_n), .req_en(pat_req_en), .req_write(1'b0),
                              .req_addr(pat_req_addr), .req_wdata('0), .rdata(pat_rdata1));

    for (genvar i = 0; i < N; i++) begin : g_solver
        bragg_clock_gate u_gate (.clk(clk), .enable(solver_clock_enable[i]), .test_enable(1'b0),
                                 .gated_clock(solver_clock[i]));

        solver_stub #(
            .INDEX(i)
        ) u_solver (
            .clk(solver_clock[i]),
            .rst_n(rst_n),
            .slot_start(slot_start),
            .bin_valid(bin_valid[i]),
            .hold_load(hold_load[i]),
            .hold_word1(hold_rdata1),
            .hold_word2(hold_rdata2),
            .pat_valid(pat_valid),
            .pat_word0(pat_rdata0),
            .pat_word1(pat_rdata1),
            .busy(solver_busy[i]),
            .result_valid(result_valid[i]),
            .result_sources(result_sources[2*i +: 2]),
            .result_bearing1(result_bearing1[9*i +: 9]),
            .result_bearing2(result_bearing2[9*i +: 9])
        );
    end

    bragg_output #(
        .NUM_SOLVERS(N)
    ) u_output (
        .clk(clk),
        .rst_n(rst_n),
        .port_reset_n(rst_n),
        .record_take(record_take),
        .record_solver(record_solver),
        .record_bin(record_bin),
        .record_window(record_window),
        .trailer_take(trailer_take),
        .record_count(record_count),
        .result_valid(result_valid),
        .result_sources(result_sources),
        .result_bearing1(result_bearing1),
        .result_bearing2(result_bearing2),
        .cfg_line0(cfg_line0),
        .cfg_line1(cfg_line1),
        .cfg_vscale(cfg_vscale),
        .cfg_cell_number(cfg_cell_number),
        .table_flag(table_flag),
        .fft_saturated(fft_saturated),
        .hold_saturated(hold_saturated),
        .region_valid(region_valid),
        .region_capped(region_capped),
        .readback_valid(1'b0),
        .readback_data('0),
        .m_rec_valid(m_rec_valid),
        .m_rec_data(m_rec_data)
    );

    // Velocity as the interface document gives it
    function automatic logic [15:0] velocity(input int k, input logic [15:0] line, input logic [15:0] scale);
        longint d;
        longint v;
        d = (k < 512) ? k : k - 1024;
        v = ((d * 64 - longint'($signed(line))) * longint'(scale)) >>> 16;
        if (v > 32767) begin
            v = 32767;
        end
        if (v < -32768) begin
            v = -32768;
        end
        return v[15:0];
    endfunction

    function automatic logic [63:0] bin_record(input int entry);
        int          address;
        bit          two;
        logic [8:0]  second;
        logic [15:0] line;
        address = entry_address[entry];
        two = hold1[address][9];
        second = two ? hold2[address][8:0] : 9'd0;
        line = entry_window[entry] ? cfg_line1 : cfg_line0;
        return {4'h1, entry_window[entry], two, 10'(entry_bin[entry]),
                velocity(entry_bin[entry], line, cfg_vscale), hold1[address][8:0], second, 14'd0};
    endfunction

    function automatic logic [63:0] trailer_record();
        return {4'h2, cfg_cell_number, 9'(entries), ~case_valid[1], ~case_valid[0], case_capped,
                hold_saturated, fft_saturated, table_flag, 28'd0};
    endfunction

    task automatic expect_equal(input string name, input logic [63:0] actual, input logic [63:0] expected);
        if (actual !== expected) begin
            if (errors < 20) begin
                $error("control N=%0d: %s is %0h, expected %0h in cycle %0d of interval %0d",
                       N, name, actual, expected, t, phase);
            end
            errors++;
        end
    endtask

    // Compare every output with the schedule in cycle t
    task automatic check_cycle();
        int       done_cycle;
        bit       closed;
        bit       run;
        int       s;
        int       c;
        int       entry;
        bit       hold_read;
        bit       pat_read;
        bit       pat_data;
        bit       take;
        bit       record;
        bit [N-1:0] valid;
        bit [N-1:0] load;
        bit [N-1:0] solver_enable;
        logic [63:0] word;

        done_cycle = fft_length;
        closed = (phase >= 0) && (t >= 2) && (t <= ((phase == 3) ? trailer_cycle : done_cycle));
        run = 1'b0;
        s = 0;
        c = 0;
        if (phase == 3 && t >= 35000) begin
            s = (t - 35000) / 4096;
            c = (t - 35000) % 4096;
            run = s < slots_run;
        end
        for (int i = 0; i < N; i++) begin
            valid[i] = run && (s * N + i < entries);
            load[i] = valid[i] && (c == i + 3);
            solver_enable[i] = run && ((c == 0) || (valid[i] && c >= 1 && c <= 3989));
        end
        hold_read = run && (c < N) && (s * N + c < entries);
        pat_read = run && (c >= 2048) && ((c - 2048) % 4 == 0) && ((c - 2048) / 4 < 360);
        pat_data = run && (c >= 2051) && ((c - 2051) % 4 == 0) && ((c - 2051) / 4 < 360);
        take = run && (c >= 3998) && (c < 3998 + N) && (s * N + c - 3998 < entries);
        record = run && (c >= 4001) && (c < 4001 + N) && (s * N + c - 4001 < entries);

        // Sequence
        expect_equal("ingest_open", ingest_open, !closed);
        expect_equal("fft_start", fft_start, phase >= 0 && t == 1);
        expect_equal("fft_first_interval", fft_first_interval, interval_number == 2'd0);
        expect_equal("fft_clock_enable", fft_clock_enable, phase >= 0 && t >= 1 && t <= done_cycle);
        expect_equal("search_start", search_start, phase == 3 && t == done_cycle + 1);
        expect_equal("search_clock_enable", search_clock_enable,
                     phase == 3 && t >= done_cycle + 1 && t <= done_cycle + 1 + SEARCH_CYCLES);
        expect_equal("spec_clock_enable", spec_clock_enable, !closed || (phase >= 0 && t >= 1 && t <= done_cycle) || cell_done);
        expect_equal("cos_clock_enable", cos_clock_enable, spec_clock_enable);

        // Slots
        expect_equal("slot_start", slot_start, run && c == 0);
        expect_equal("bin_valid", bin_valid, valid);
        expect_equal("hold_req_en", hold_req_en, hold_read);
        expect_equal("hold_req_addr", hold_req_addr, hold_read ? entry_address[s * N + c] : 0);
        expect_equal("hold_load", hold_load, load);
        expect_equal("pat_req_en", pat_req_en, pat_read);
        expect_equal("pat_req_addr", pat_req_addr, pat_read ? (c - 2048) / 4 : 0);
        expect_equal("pat_valid", pat_valid, pat_data);
        expect_equal("solver_clock_enable", solver_clock_enable, solver_enable);
        expect_equal("hold_clock_enable", hold_clock_enable,
                     fft_clock_enable || search_clock_enable || (run && c <= N + 1));
        expect_equal("pat_clock_enable", pat_clock_enable,
                     ingest_clock_enable || (run && c >= 2048 && c <= 3486));

        // Records and trailer
        expect_equal("record_take", record_take, take);
        if (take) begin
            entry = s * N + c - 3998;
            expect_equal("record_solver", record_solver, c - 3998);
            expect_equal("record_bin", record_bin, entry_bin[entry]);
            expect_equal("record_window", record_window, entry_window[entry]);
        end
        expect_equal("trailer_take", trailer_take, phase == 3 && t == trailer_cycle - 1);
        expect_equal("cell_done", cell_done, phase == 3 && t == trailer_cycle);
        expect_equal("m_rec_valid", m_rec_valid, record || (phase == 3 && t == trailer_cycle));
        word = '0;
        if (record) begin
            word = bin_record(s * N + c - 4001);
            records++;
        end else if (phase == 3 && t == trailer_cycle) begin
            word = trailer_record();
            expect_equal("record_count", record_count, entries);
        end
        expect_equal("m_rec_data", m_rec_data, word);
    endtask

    task automatic step();
        @(negedge clk);
        t++;
        interval_done = (phase >= 0) && (t == 1);
        #1;
        check_cycle();
    endtask

    // Fill the buffers for one range cell and list its bins
    task automatic load_case(input bit valid0, input int low0, input int high0,
                             input bit valid1, input int low1, input int high1,
                             input int start0, input int start1);
        int low [2];
        int high [2];
        bit valid [2];
        logic [63:0] word;
        valid[0] = valid0;
        valid[1] = valid1;
        low[0] = low0;
        low[1] = low1;
        high[0] = high0;
        high[1] = high1;
        cfg_window0_start = 10'(start0);
        cfg_window1_start = 10'(start1);
        cfg_line0 = 16'($urandom);
        cfg_line1 = 16'($urandom);
        cfg_vscale = 16'($urandom);
        cfg_cell_number = 16'($urandom);
        {table_flag, fft_saturated, hold_saturated} = 3'($urandom);
        for (int address = 0; address < 512; address++) begin
            int w;
            int j;
            bit in_block;
            w = address / 256;
            j = address % 256;
            in_block = valid[w] && j >= low[w] && j <= high[w];
            word = {$urandom, $urandom};
            word[62:42] = in_block ? 21'd1000 : 21'd0;
            u_hold0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
            hold1[address] = {$urandom, $urandom};
            hold2[address] = {$urandom, $urandom};
            u_hold1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = hold1[address];
            u_hold2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = hold2[address];
            word = {$urandom, $urandom};
            word[8:0] = 9'(address);
            u_pat0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
            u_pat1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = ~word;
        end

        // Cap each region at 128 bins from its peak, the lowest offset of the block
        entries = 0;
        for (int w = 0; w < 2; w++) begin
            case_valid[w] = valid[w];
            case_capped[w] = valid[w] && (high[w] - low[w] >= 128);
            if (case_capped[w]) begin
                high[w] = low[w] + 127;
            end
            if (valid[w]) begin
                for (int j = low[w]; j <= high[w]; j++) begin
                    entry_address[entries] = 256 * w + j;
                    entry_bin[entries] = ((w ? start1 : start0) + j) % 1024;
                    entry_window[entries] = w;
                    entries++;
                end
            end
        end
        slots_run = (entries + N - 1) / N;
    endtask

    // Send the four intervals of a range cell and follow it to the trailer
    task automatic run_cell(input int reset_cycle);
        for (int number = 0; number < 4; number++) begin
            while (!ingest_open || (phase >= 0 && t < 2)) begin
                step();
            end
            repeat (3 + $urandom_range(0, 5)) begin
                step();
            end
            fft_length = (number == 3) ? LONG_FFT : SHORT_FFT;
            phase = number;
            interval_number = 2'(number);
            t = 0;
            step();
        end
        while (t <= trailer_cycle + 3) begin
            if (t == reset_cycle) begin
                apply_reset();
                return;
            end
            step();
        end
        $display("control N=%0d: %0d bin records, trailer in cycle %0d, %0d errors",
                 N, entries, trailer_cycle, errors);
    endtask

    // Hold reset for eight cycles, then check that the unit is idle
    task automatic apply_reset();
        int reset_phase;
        reset_phase = phase;
        @(negedge clk);
        rst_n = 1'b0;
        phase = -1;
        interval_number = '0;
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        repeat (5000) begin
            step();
        end
        $display("control N=%0d: reset in interval %0d left the unit idle, %0d errors", N, reset_phase, errors);
    endtask

    initial begin
        if ($test$plusargs("spoil")) begin
            trailer_cycle++;
        end
        $display("control N=%0d: trailer expected in cycle %0d", N, trailer_cycle);
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) begin
            step();
        end

        // No region, one bin, 255 and 256 bins, window 1 alone, a capped region
        load_case(0, 0, 0, 0, 0, 0, 665, 103);
        run_cell(-1);
        load_case(1, 37, 37, 0, 0, 0, 665, 103);
        run_cell(-1);
        load_case(1, 0, 127, 1, 128, 254, 665, 103);
        run_cell(-1);
        load_case(1, 100, 227, 1, 128, 255, 1000, 900);
        run_cell(-1);
        load_case(0, 0, 0, 1, 5, 9, 0, 1020);
        run_cell(-1);
        load_case(1, 20, 219, 1, 250, 255, 512, 511);
        run_cell(-1);

        // Reset in mid-slot and in mid-transform, each followed by a whole range cell
        load_case(1, 100, 227, 1, 128, 255, 1000, 900);
        run_cell(35000 + 4096 * 2 + 2100);
        run_cell(-1);
        load_case(1, 0, 1, 0, 0, 0, 300, 301);
        run_cell(35000 + 4001);
        for (int number = 0; number < 2; number++) begin
            while (!ingest_open || (phase >= 0 && t < 2)) begin
                step();
            end
            repeat (4) begin
                step();
            end
            fft_length = SHORT_FFT;
            phase = number;
            interval_number = 2'(number);
            t = 0;
            step();
        end
        repeat (100) begin
            step();
        end
        apply_reset();
        run_cell(-1);

        $display("control N=%0d: %0d bin records checked, %0d errors", N, records, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
