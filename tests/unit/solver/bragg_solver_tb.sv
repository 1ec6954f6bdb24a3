// Solver unit bench

module bragg_solver_tb;

    localparam int SLOT_CYCLES = 4096;
    localparam int WORDS_PER_BIN = 16;
    localparam int TABLE_WORDS = 720;
    localparam int PATTERN_START = 2051;
    localparam int RESULT_LIMIT = 3990;
    localparam int COEFFICIENT_CHECK = 2050;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        slot_start = 1'b0;
    logic        bin_valid = 1'b0;
    logic        hold_load = 1'b0;
    logic [63:0] hold_word0 = '0;
    logic [63:0] hold_word1 = '0;
    logic [63:0] hold_word2 = '0;
    logic        pat_valid = 1'b0;
    logic [63:0] pat_word0 = '0;
    logic [63:0] pat_word1 = '0;
    logic [7:0]  cfg_source_ratio = '0;
    logic        busy;
    logic        result_valid;
    logic [1:0]  result_sources;
    logic [8:0]  result_bearing1;
    logic [8:0]  result_bearing2;
    logic        solver_clock;

    logic [63:0] vectors [0:65535];
    string       path;
    int          table_count;
    int          bin_count;
    int          bin_base;
    int          errors = 0;
    int          result_cycle;
    int          latest_result = 0;
    int          tolerance = -1;
    bit          reference = 1'b0;

    always #5 clk = ~clk;

    // Gate the solver clock as control does
    bragg_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_start | busy),
        .test_enable (1'b0),
        .gated_clock (solver_clock)
    );

    bragg_solver dut (
        .clk              (solver_clock),
        .rst_n            (rst_n),
        .slot_start       (slot_start),
        .bin_valid        (bin_valid),
        .hold_load        (hold_load),
        .hold_word0       (hold_word0),
        .hold_word1       (hold_word1),
        .hold_word2       (hold_word2),
        .pat_valid        (pat_valid),
        .pat_word0        (pat_word0),
        .pat_word1        (pat_word1),
        .cfg_source_ratio (cfg_source_ratio),
        .busy             (busy),
        .result_valid     (result_valid),
        .result_sources   (result_sources),
        .result_bearing1  (result_bearing1),
        .result_bearing2  (result_bearing2)
    );

    function automatic logic [63:0] junk();
        return {$urandom(), $urandom()};
    endfunction

    function automatic logic [19:0] results();
        return {result_sources, result_bearing1, result_bearing2};
    endfunction

    function automatic int distance(input int first, input int second);
        int apart;
        apart = (first > second) ? first - second : second - first;
        return (apart > 180) ? 360 - apart : apart;
    endfunction

    // Result against an expectation from the reference: the same count, each bearing within the tolerance
    // Two sources match in either order
    function automatic bit near(input logic [19:0] got, input logic [19:0] want);
        bit same;
        bit swapped;
        if (got[19:18] !== want[19:18]) begin
            return 1'b0;
        end
        if (want[19:18] == 2'd1) begin
            return distance(got[17:9], want[17:9]) <= tolerance;
        end
        same = distance(got[17:9], want[17:9]) <= tolerance && distance(got[8:0], want[8:0]) <= tolerance;
        swapped = distance(got[17:9], want[8:0]) <= tolerance && distance(got[8:0], want[17:9]) <= tolerance;
        return same || swapped;
    endfunction

    // Eigenvalues at the start of the projector, against the model
    always @(negedge clk) begin
        if (!reference && rst_n && dut.state == 3'd4 && dut.step == 7'd0) begin
            for (int k = 0; k < 3; k++) begin
                if (dut.cov[k] !== vectors[bin_base + 5 + k][23:0]) begin
                    $error("solver: bin at %0d, eigenvalue %0d is %06h, model %06h", bin_base, k + 1, dut.cov[k], vectors[bin_base + 5 + k][23:0]);
                    errors++;
                end
            end
        end
    end

    // One slot; a bin of -1 leaves the solver without a bin, reset_cycle > 0 resets it there
    task automatic run_slot(input int bin, input int reset_cycle);
        logic        valid;
        int          table_base;
        int          load_cycle;
        int          bearing;
        logic [19:0] expected;
        logic [19:0] held;
        logic        after_reset;

        valid = bin >= 0;
        bin_base = 2 + TABLE_WORDS * table_count + WORDS_PER_BIN * ((bin >= 0) ? bin : 0);
        table_base = 2 + TABLE_WORDS * int'(vectors[bin_base + 3][15:8]);
        load_cycle = 3 + int'(vectors[bin_base + 3][17:16]);
        expected = {vectors[bin_base + 4][33:32], vectors[bin_base + 4][24:16], vectors[bin_base + 4][8:0]};
        result_cycle = -1;
        held = '0;
        for (int cycle = 0; cycle < SLOT_CYCLES; cycle++) begin
            @(negedge clk);

            // Outputs registered at the edge that ended the previous cycle
            if (cycle == 1 && (busy !== valid || result_valid !== 1'b0 || results() !== '0)) begin
                $error("solver: slot start left busy %b, result %b %05h", busy, result_valid, results());
                errors++;
            end
            after_reset = reset_cycle > 0 && cycle > reset_cycle;
            if (cycle >= 1 && rst_n) begin
                if (result_valid && result_cycle < 0) begin
                    result_cycle = cycle;
                    held = results();
                end
                if (busy !== (valid && !after_reset && result_cycle < 0) || ((!valid || after_reset) && result_valid)) begin
                    $error("solver: slot cycle %0d, busy %b and result %b with a bin %b", cycle, busy, result_valid, valid);
                    errors++;
                end
                if (result_cycle >= 0 && results() !== held) begin
                    $error("solver: slot cycle %0d, result changed to %05h", cycle, results());
                    errors++;
                end
            end
            if (valid && reset_cycle == 0 && cycle == RESULT_LIMIT && reference) begin
                $display("solver: bin %0d gave %0d sources at %0d %0d, reference %0d at %0d %0d", bin, result_sources,
                         result_bearing1, result_bearing2, expected[19:18], expected[17:9], expected[8:0]);
                if (result_valid !== 1'b1 || !near(results(), expected)) begin
                    $error("solver: bin %0d is not within %0d degrees of the reference", bin, tolerance);
                    errors++;
                end
            end
            if (valid && reset_cycle == 0 && cycle == RESULT_LIMIT && !reference && (result_valid !== 1'b1 || results() !== expected)) begin
                $error("solver: bin %0d gave %b %0d %0d %0d, model %0d %0d %0d", bin, result_valid, result_sources,
                       result_bearing1, result_bearing2, expected[19:18], expected[17:9], expected[8:0]);
                errors++;
            end
            if (valid && reset_cycle == 0 && !reference && cycle == COEFFICIENT_CHECK) begin
                for (int k = 0; k < 8; k++) begin
                    if (dut.cov[k] !== vectors[bin_base + 8 + k][23:0]) begin
                        $error("solver: bin %0d, coefficient c%0d is %06h, model %06h", bin, k + 1, dut.cov[k], vectors[bin_base + 8 + k][23:0]);
                        errors++;
                    end
                end
            end

            // Inputs of this cycle
            slot_start = cycle == 0;
            bin_valid = (cycle == 0) ? valid : 1'($urandom());
            cfg_source_ratio = (cycle == 0 || valid) ? vectors[bin_base + 3][7:0] : 8'($urandom());
            hold_load = cycle == load_cycle;
            hold_word0 = (cycle == load_cycle) ? vectors[bin_base] : junk();
            hold_word1 = (cycle == load_cycle) ? vectors[bin_base + 1] : junk();
            hold_word2 = (cycle == load_cycle) ? vectors[bin_base + 2] : junk();
            bearing = (cycle - PATTERN_START) / 4;
            pat_valid = cycle >= PATTERN_START && bearing < 360 && (cycle - PATTERN_START) % 4 == 0;
            if (cycle >= PATTERN_START && bearing < 360) begin
                pat_word0 = vectors[table_base + bearing];
                pat_word1 = vectors[table_base + 360 + bearing];
            end else begin
                pat_word0 = junk();
                pat_word1 = junk();
            end

            // Reset in mid-slot
            if (reset_cycle > 0 && cycle == reset_cycle) begin
                rst_n = 1'b0;
                #1;
                if (busy !== 1'b0 || result_valid !== 1'b0 || results() !== '0) begin
                    $error("solver: reset left busy %b, result %b %05h", busy, result_valid, results());
                    errors++;
                end
            end
            if (reset_cycle > 0 && cycle == reset_cycle + 8) begin
                rst_n = 1'b1;
            end
        end
        if (valid && reset_cycle == 0) begin
            latest_result = result_cycle;
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "solver: no +vectors=FILE");
        end
        $readmemh(path, vectors);

        // Expected results from the double-precision reference, checked within a tolerance and without the model's internals
        reference = $value$plusargs("tolerance=%d", tolerance);
        if (reference) begin
            $display("solver: results against the reference within %0d degrees", tolerance);
        end
        table_count = int'(vectors[0]);
        bin_count = int'(vectors[1]);
        $display("solver: %0d bins and %0d tables from %s", bin_count, table_count, path);

        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        for (int bin = 0; bin < bin_count; bin++) begin
            run_slot(bin, 0);
            if (bin % 40 == 0) begin
                run_slot(-1, 0);
            end
            if ((bin + 1) % 50 == 0) begin
                $display("solver: %0d bins done, %0d errors", bin + 1, errors);
            end
        end
        $display("solver: result valid from slot cycle %0d", latest_result);

        // Reset in the decomposition and in the scan, then the same bins again
        run_slot(1, 700);
        run_slot(1, 0);
        run_slot(2, 2600);
        run_slot(2, 0);
        $display("solver: reset in mid-slot checked");

        $display("solver: %0d errors", errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
