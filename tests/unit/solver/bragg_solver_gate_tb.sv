// Solver gate and reset bench

module bragg_solver_gate_tb #(
    parameter int NUM_SOLVERS = 2
);

    localparam int SLOT_CYCLES = 4096;
    localparam int HOLD_LOAD_CYCLE = 3;
    localparam int PATTERN_START = 2051;
    localparam int BEARINGS = 360;
    localparam int RECORD_CYCLE = 3998;
    localparam int RESET_CYCLES = 8;
    localparam int IDLE_CYCLES = 20;
    localparam int POWER_UP_CYCLES = 1;

    logic                   clk = 1'b0;
    logic                   rst_n = 1'b1;
    logic                   slot_start = 1'b0;
    logic [NUM_SOLVERS-1:0] bin_valid = '0;
    logic [NUM_SOLVERS-1:0] hold_load = '0;
    logic [63:0]            hold_word0 = '0;
    logic [63:0]            hold_word1 = '0;
    logic [63:0]            hold_word2 = '0;
    logic                   pat_valid = 1'b0;
    logic [63:0]            pat_word0 = '0;
    logic [63:0]            pat_word1 = '0;
    logic [7:0]             cfg_source_ratio = 8'h40;
    logic [NUM_SOLVERS-1:0] busy;
    logic [NUM_SOLVERS-1:0] result_valid;
    logic [1:0]             result_sources [NUM_SOLVERS];
    logic [8:0]             result_bearing1 [NUM_SOLVERS];
    logic [8:0]             result_bearing2 [NUM_SOLVERS];

    logic [63:0]            pattern0 [BEARINGS];
    logic [63:0]            pattern1 [BEARINGS];
    int                     errors = 0;
    int                     slots = 0;
    int                     reset_cycles [4] = '{2630, 2747, 3019, 3158};

    always #5 clk = ~clk;

    // Solvers, each on a gate of its own as in the top
    for (genvar i = 0; i < NUM_SOLVERS; i++) begin : g_solver
        logic solver_clock;

        bragg_clock_gate u_solver_gate (
            .clk         (clk),
            .enable      (slot_start | busy[i]),
            .test_enable (1'b0),
            .gated_clock (solver_clock)
        );

        bragg_solver u_solver (
            .clk              (solver_clock),
            .rst_n            (rst_n),
            .test_enable      (1'b0),
            .test_mode        (1'b0),
            .slot_start       (slot_start),
            .bin_valid        (bin_valid[i]),
            .hold_load        (hold_load[i]),
            .hold_word0       (hold_word0),
            .hold_word1       (hold_word1),
            .hold_word2       (hold_word2),
            .pat_valid        (pat_valid),
            .pat_word0        (pat_word0),
            .pat_word1        (pat_word1),
            .cfg_source_ratio (cfg_source_ratio),
            .busy             (busy[i]),
            .result_valid     (result_valid[i]),
            .result_sources   (result_sources[i]),
            .result_bearing1  (result_bearing1[i]),
            .result_bearing2  (result_bearing2[i])
        );
    end

    function automatic logic [63:0] junk();
        return {$urandom(), $urandom()};
    endfunction

    function automatic logic [63:0] hold_word(input int field0, input int field1, input int field2);
        return {1'b0, 21'(field2), 21'(field1), 21'(field0)};
    endfunction

    // Take the inputs to the levels of control in reset
    task automatic idle_inputs();
        slot_start = 1'b0;
        bin_valid = '0;
        hold_load = '0;
        pat_valid = 1'b0;
        hold_word0 = junk();
        hold_word1 = junk();
        hold_word2 = junk();
        pat_word0 = junk();
        pat_word1 = junk();
    endtask

    // Reset the solvers for RESET_CYCLES edges, called in the low half of a cycle
    // The release comes just after an edge, as the reset synchronizer of the top drives it.
    task automatic reset_solvers();
        rst_n = 1'b0;
        idle_inputs();
        #1;
        if (busy !== '0 || result_valid !== '0) begin
            $error("solver gate: reset left busy %b, result %b", busy, result_valid);
            errors++;
        end
        repeat (RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
        repeat (IDLE_CYCLES) @(negedge clk);
    endtask

    // One slot with every solver busy, as control drives it
    // Solver i gets a bin of two sources when i + form is even, else one of one source.
    // A reset_cycle of 0 or more resets the solvers in that slot cycle and ends the slot.
    task automatic run_slot(input int form, input int reset_cycle);
        int bearing;
        bit two;

        slots++;
        for (int cycle = 0; cycle < SLOT_CYCLES; cycle++) begin
            @(negedge clk);

            // Check the results at the record cycle
            if (reset_cycle < 0 && cycle == RECORD_CYCLE) begin
                for (int i = 0; i < NUM_SOLVERS; i++) begin
                    two = (i + form) % 2 == 0;
                    if (result_valid[i] !== 1'b1 || busy[i] !== 1'b0 || result_sources[i] !== (two ? 2'd2 : 2'd1)) begin
                        $error("solver gate: slot %0d, solver %0d at slot cycle %0d has busy %b, result %b, %0d sources",
                               slots, i, cycle, busy[i], result_valid[i], result_sources[i]);
                        errors++;
                    end
                end
            end

            if (cycle == reset_cycle) begin
                reset_solvers();
                return;
            end

            // Inputs of this cycle
            slot_start = cycle == 0;
            bin_valid = '1;
            hold_load = '0;
            hold_word0 = junk();
            hold_word1 = junk();
            hold_word2 = junk();
            for (int i = 0; i < NUM_SOLVERS; i++) begin
                if (cycle == HOLD_LOAD_CYCLE + i) begin
                    two = (i + form) % 2 == 0;
                    hold_load[i] = 1'b1;
                    hold_word0 = two ? hold_word(10, 1000, 2000) : hold_word(2000, 10, 10);
                    hold_word1 = hold_word(i + 1, 0, slots % 3);
                    hold_word2 = hold_word(0, 1, 0);
                end
            end
            bearing = (cycle - PATTERN_START) / 4;
            pat_valid = cycle >= PATTERN_START && bearing < BEARINGS && (cycle - PATTERN_START) % 4 == 0;
            if (cycle >= PATTERN_START && bearing < BEARINGS) begin
                pat_word0 = pattern0[bearing];
                pat_word1 = pattern1[bearing];
            end else begin
                pat_word0 = junk();
                pat_word1 = junk();
            end
        end
    endtask

    initial begin
        for (int b = 0; b < BEARINGS; b++) begin
            pattern0[b] = junk();
            pattern1[b] = junk();
        end
        $display("solver gate: %0d solvers", NUM_SOLVERS);

        // Power up with control's outputs as random as the solvers' registers
        // The assertions stay off until the reset falls, but the history of $past is still taken.
        $assertoff;
        for (int cycle = 0; cycle < POWER_UP_CYCLES; cycle++) begin
            slot_start = 1'($urandom());
            bin_valid = NUM_SOLVERS'($urandom());
            hold_load = NUM_SOLVERS'($urandom());
            pat_valid = 1'($urandom());
            hold_word0 = junk();
            hold_word1 = junk();
            hold_word2 = junk();
            pat_word0 = junk();
            pat_word1 = junk();
            @(negedge clk);
        end

        // Assert the reset by a falling edge, because registers behind a closed gate see no clock edge in reset
        rst_n = 1'b0;
        $asserton;
        reset_solvers();
        $display("solver gate: power-up reset released");

        // First slot after power-up
        run_slot(0, -1);
        $display("solver gate: first slot after power-up done, %0d errors", errors);

        // Reset in the bearing scan, then a new slot, with each form of bin on each solver
        if ($test$plusargs("resets")) begin
            foreach (reset_cycles[k]) begin
                for (int form = 0; form < 2; form++) begin
                    run_slot(form, reset_cycles[k]);
                    run_slot(form, -1);
                end
                $display("solver gate: reset at slot cycle %0d and the next slot done, %0d errors", reset_cycles[k], errors);
            end
        end

        $display("solver gate: %0d slots, %0d errors", slots, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
