// Search unit bench

module search_tb;

    localparam int WORDS_PER_CASE = 514;
    localparam int SEARCH_CYCLES = 1029;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        start = 1'b0;
    logic [20:0] cfg_peak_min = '0;
    logic [3:0]  cfg_null_shift = '0;
    logic        hold_req_en;
    logic [8:0]  hold_req_addr;
    logic [63:0] hold_rdata0;
    logic        busy;
    logic [1:0]  region_valid;
    logic [1:0]  region_capped;
    logic [7:0]  region_low0;
    logic [7:0]  region_high0;
    logic [7:0]  region_low1;
    logic [7:0]  region_high1;
    logic        search_clock;
    logic        hold_clock;
    logic        search_enable;

    logic [63:0] vectors [0:262143];
    string       path;
    int          cases;
    int          errors = 0;
    int          busy_cycles;

    always #5 clk = ~clk;

    // Gate the search and HOLD0 as control does
    assign search_enable = start | busy;

    bragg_clock_gate u_search_gate (
        .clk(clk),
        .enable(search_enable),
        .test_enable(1'b0),
        .gated_clock(search_clock)
    );

    bragg_clock_gate u_hold_gate (
        .clk(clk),
        .enable(search_enable),
        .test_enable(1'b0),
        .gated_clock(hold_clock)
    );

    bragg_search dut (
        .clk(search_clock),
        .rst_n(rst_n),
        .start(start),
        .cfg_peak_min(cfg_peak_min),
        .cfg_null_shift(cfg_null_shift),
        .hold_req_en(hold_req_en),
        .hold_req_addr(hold_req_addr),
        .hold_rdata0(hold_rdata0),
        .busy(busy),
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
        .req_en(hold_req_en),
        .req_write(1'b0),
        .req_addr(hold_req_addr),
        .req_wdata('0),
        .rdata(hold_rdata0)
    );

    // Check the request bus in every cycle
    always @(negedge clk) begin
        if (!hold_req_en && hold_req_addr != '0) begin
            $error("search: address %0d without a request", hold_req_addr);
            errors++;
        end
    end

    function automatic logic [35:0] results();
        return {region_valid[1], region_capped[1], region_low1, region_high1,
                region_valid[0], region_capped[0], region_low0, region_high0};
    endfunction

    // Run one case and return the cycles for which busy was high
    task automatic run_case(input int index, input int reset_after);
        int base;
        base = 1 + index * WORDS_PER_CASE;
        for (int address = 0; address < 512; address++) begin
            u_hold0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = vectors[base + 2 + address];
        end
        cfg_peak_min = vectors[base][24:4];
        cfg_null_shift = vectors[base][3:0];
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        busy_cycles = 0;
        while (busy) begin
            busy_cycles++;
            if (busy_cycles == reset_after) begin
                rst_n = 1'b0;
                #1;
                if (busy || hold_req_en || results() != '0) begin
                    $error("search: reset left the unit active");
                    errors++;
                end
                repeat (8) @(negedge clk);
                rst_n = 1'b1;
                return;
            end
            @(negedge clk);
        end
    endtask

    task automatic check_case(input int index);
        logic [35:0] expected;
        expected = vectors[1 + index * WORDS_PER_CASE + 1][35:0];
        if (results() !== expected) begin
            $error("search: case %0d gave %09h, model %09h", index, results(), expected);
            errors++;
        end
        if (busy_cycles != SEARCH_CYCLES) begin
            $error("search: case %0d took %0d cycles, not %0d", index, busy_cycles, SEARCH_CYCLES);
            errors++;
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "search: no +vectors=FILE");
        end
        $readmemh(path, vectors);
        cases = int'(vectors[0]);
        $display("search: %0d cases from %s", cases, path);

        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        for (int index = 0; index < cases; index++) begin
            run_case(index, 0);
            check_case(index);
            if ((index + 1) % 100 == 0) begin
                $display("search: %0d cases done, %0d errors", index + 1, errors);
            end
        end

        // Reset in mid-search, then repeat the case
        for (int index = 0; index < 4; index++) begin
            run_case(index, 100 + 300 * index);
            run_case(index, 0);
            check_case(index);
        end
        $display("search: reset in mid-search checked");

        $display("search: %0d errors", errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
