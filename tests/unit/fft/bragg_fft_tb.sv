// FFT unit testbench

module bragg_fft_tb;

    localparam int MAX_CASES = 16;
    localparam int POINTS = 1024;
    localparam int HELD = 512;
    localparam int FIRST_REQUEST = 15;
    localparam int DONE_CYCLE = 23071;
    localparam int DONE_LIMIT = 23399;

    logic        clk;
    logic        rst_n;
    logic        fft_clock;
    logic        start;
    logic        first_interval;
    logic [9:0]  fft_scale;
    logic [4:0]  hold_shift;
    logic [9:0]  window0_start;
    logic [9:0]  window1_start;
    logic        busy;
    logic        done;
    logic        fft_saturated;
    logic        hold_saturated;

    logic        fft_spec_en;
    logic        fft_spec_write;
    logic [9:0]  fft_spec_addr;
    logic [31:0] fft_spec_wdata [3];
    logic        fft_cos_en;
    logic [7:0]  fft_cos_addr;
    logic        fft_hold_en;
    logic        fft_hold_write;
    logic [8:0]  fft_hold_addr;
    logic [63:0] fft_hold_wdata [3];

    logic        bench_spec_en;
    logic        bench_spec_write;
    logic [9:0]  bench_spec_addr;
    logic [31:0] bench_spec_wdata [3];
    logic        bench_cos_en;
    logic [7:0]  bench_cos_addr;
    logic [31:0] bench_cos_wdata;
    logic        bench_hold_en;
    logic [8:0]  bench_hold_addr;

    logic [31:0] spec_rdata [3];
    logic [31:0] cos_rdata;
    logic [63:0] hold_rdata [3];

    logic [47:0] configs [MAX_CASES + 1];
    logic [31:0] cos_words [256];
    logic [31:0] spec_in [MAX_CASES * 3 * POINTS];
    logic [31:0] spec_out [MAX_CASES * 3 * POINTS];
    logic [63:0] hold_out [MAX_CASES * 3 * HELD];

    int          edge_index;
    int          start_edge;
    int          first_request_edge;
    int          done_edge;
    int          done_pulses;
    int          errors;
    string       vectors;

    // Clock the bench at the functional period
    initial begin
        clk = 1'b0;
        forever #4.8828125 clk = ~clk;
    end

    // Gate the unit's clock as the top does
    bragg_clock_gate u_gate (
        .clk(clk),
        .enable(start | busy),
        .test_enable(1'b0),
        .gated_clock(fft_clock)
    );

    bragg_fft dut (
        .clk(fft_clock),
        .rst_n(rst_n),
        .start(start),
        .first_interval(first_interval),
        .cfg_fft_scale(fft_scale),
        .cfg_hold_shift(hold_shift),
        .cfg_window0_start(window0_start),
        .cfg_window1_start(window1_start),
        .busy(busy),
        .done(done),
        .fft_saturated(fft_saturated),
        .hold_saturated(hold_saturated),
        .spec_req_en(fft_spec_en),
        .spec_req_write(fft_spec_write),
        .spec_req_addr(fft_spec_addr),
        .spec_req_wdata0(fft_spec_wdata[0]),
        .spec_req_wdata1(fft_spec_wdata[1]),
        .spec_req_wdata2(fft_spec_wdata[2]),
        .spec_rdata0(spec_rdata[0]),
        .spec_rdata1(spec_rdata[1]),
        .spec_rdata2(spec_rdata[2]),
        .cos_req_en(fft_cos_en),
        .cos_req_addr(fft_cos_addr),
        .cos_rdata(cos_rdata),
        .hold_req_en(fft_hold_en),
        .hold_req_write(fft_hold_write),
        .hold_req_addr(fft_hold_addr),
        .hold_req_wdata0(fft_hold_wdata[0]),
        .hold_req_wdata1(fft_hold_wdata[1]),
        .hold_req_wdata2(fft_hold_wdata[2]),
        .hold_rdata0(hold_rdata[0]),
        .hold_rdata1(hold_rdata[1]),
        .hold_rdata2(hold_rdata[2])
    );

    // Memories, with the bench's requests ORed in as the top ORs its users'
    for (genvar antenna = 0; antenna < 3; antenna++) begin : g_memories
        bragg_sram_1024x32 u_spec (
            .clk(clk),
            .rst_n(rst_n),
            .req_en(fft_spec_en | bench_spec_en),
            .req_write(fft_spec_write | bench_spec_write),
            .req_addr(fft_spec_addr | bench_spec_addr),
            .req_wdata(fft_spec_wdata[antenna] | bench_spec_wdata[antenna]),
            .rdata(spec_rdata[antenna])
        );

        bragg_sram_512x64 u_hold (
            .clk(clk),
            .rst_n(rst_n),
            .req_en(fft_hold_en | bench_hold_en),
            .req_write(fft_hold_write),
            .req_addr(fft_hold_addr | bench_hold_addr),
            .req_wdata(fft_hold_wdata[antenna]),
            .rdata(hold_rdata[antenna])
        );
    end

    bragg_sram_256x32 u_cos (
        .clk(clk),
        .rst_n(rst_n),
        .req_en(fft_cos_en | bench_cos_en),
        .req_write(bench_cos_en),
        .req_addr(fft_cos_addr | bench_cos_addr),
        .req_wdata(bench_cos_wdata),
        .rdata(cos_rdata)
    );

    // Check the request rules and note the schedule at every edge
    always @(posedge clk) begin
        edge_index = edge_index + 1;
        if (rst_n) begin
            if ((fft_spec_en && bench_spec_en) || (fft_cos_en && bench_cos_en) || (fft_hold_en && bench_hold_en)) begin
                fail($sformatf("edge %0d: bench and unit request one memory together", edge_index));
            end
            if (!fft_spec_en && (fft_spec_write || fft_spec_addr != '0)) begin
                fail($sformatf("edge %0d: SPEC request signals not zero while idle", edge_index));
            end
            if (!fft_spec_write && (fft_spec_wdata[0] != '0 || fft_spec_wdata[1] != '0 || fft_spec_wdata[2] != '0)) begin
                fail($sformatf("edge %0d: SPEC write data not zero without a write", edge_index));
            end
            if (!fft_cos_en && fft_cos_addr != '0) begin
                fail($sformatf("edge %0d: COS address not zero while idle", edge_index));
            end
            if (!fft_hold_en && (fft_hold_write || fft_hold_addr != '0)) begin
                fail($sformatf("edge %0d: HOLD request signals not zero while idle", edge_index));
            end
            if (!fft_hold_write && (fft_hold_wdata[0] != '0 || fft_hold_wdata[1] != '0 || fft_hold_wdata[2] != '0)) begin
                fail($sformatf("edge %0d: HOLD write data not zero without a write", edge_index));
            end
            if (!busy && (fft_spec_en || fft_cos_en || fft_hold_en)) begin
                fail($sformatf("edge %0d: request while not busy", edge_index));
            end
            if (start) begin
                start_edge = edge_index;
                first_request_edge = 0;
            end
            if (first_request_edge == 0 && (fft_spec_en || fft_cos_en || fft_hold_en)) begin
                first_request_edge = edge_index;
            end
            if (done) begin
                done_edge = edge_index;
                done_pulses = done_pulses + 1;
            end
        end
    end

    // Count and report a failure
    task automatic fail(input string message);
        errors++;
        $error("%s", message);
    endtask

    // Present one request in the next cycle and return after its edge
    task automatic next_cycle();
        @(posedge clk);
        #1;
    endtask

    task automatic idle_requests();
        bench_spec_en = 1'b0;
        bench_spec_write = 1'b0;
        bench_spec_addr = '0;
        bench_spec_wdata[0] = '0;
        bench_spec_wdata[1] = '0;
        bench_spec_wdata[2] = '0;
        bench_cos_en = 1'b0;
        bench_cos_addr = '0;
        bench_cos_wdata = '0;
        bench_hold_en = 1'b0;
        bench_hold_addr = '0;
    endtask

    task automatic load_cos();
        for (int address = 0; address < 256; address++) begin
            bench_cos_en = 1'b1;
            bench_cos_addr = 8'(address);
            bench_cos_wdata = cos_words[address];
            next_cycle();
        end
        idle_requests();
    endtask

    task automatic load_spectra(input int index);
        for (int address = 0; address < POINTS; address++) begin
            bench_spec_en = 1'b1;
            bench_spec_write = 1'b1;
            bench_spec_addr = 10'(address);
            for (int antenna = 0; antenna < 3; antenna++) begin
                bench_spec_wdata[antenna] = spec_in[(index * 3 + antenna) * POINTS + address];
            end
            next_cycle();
        end
        idle_requests();
    endtask

    // Read back one word of each buffer, three cycles after the request
    task automatic check_spectra(input int index);
        int mismatches;
        mismatches = 0;
        for (int address = 0; address < POINTS; address++) begin
            bench_spec_en = 1'b1;
            bench_spec_addr = 10'(address);
            next_cycle();
            idle_requests();
            repeat (2) next_cycle();
            for (int antenna = 0; antenna < 3; antenna++) begin
                if (spec_rdata[antenna] !== spec_out[(index * 3 + antenna) * POINTS + address]) begin
                    mismatches++;
                    if (mismatches <= 5) begin
                        $display("  SPEC%0d[%0d] is %h, model %h", antenna, address, spec_rdata[antenna],
                                 spec_out[(index * 3 + antenna) * POINTS + address]);
                    end
                end
            end
        end
        if (mismatches != 0) begin
            fail($sformatf("case %0d: %0d spectrum words differ from the model", index, mismatches));
        end
    endtask

    task automatic check_holding(input int index);
        int mismatches;
        mismatches = 0;
        for (int address = 0; address < HELD; address++) begin
            bench_hold_en = 1'b1;
            bench_hold_addr = 9'(address);
            next_cycle();
            idle_requests();
            repeat (2) next_cycle();
            for (int word = 0; word < 3; word++) begin
                if (hold_rdata[word] !== hold_out[(index * 3 + word) * HELD + address]) begin
                    mismatches++;
                    if (mismatches <= 5) begin
                        $display("  HOLD%0d[%0d] is %h, model %h", word, address, hold_rdata[word],
                                 hold_out[(index * 3 + word) * HELD + address]);
                    end
                end
            end
        end
        if (mismatches != 0) begin
            fail($sformatf("case %0d: %0d holding words differ from the model", index, mismatches));
        end
    endtask

    // Run one interval from start to done and check its schedule
    task automatic run_interval(input int index);
        logic [47:0] config_word;
        config_word = configs[index + 1];
        first_interval = config_word[47];
        fft_scale = config_word[46:37];
        hold_shift = config_word[36:32];
        window0_start = config_word[31:22];
        window1_start = config_word[21:12];
        done_pulses = 0;
        start = 1'b1;
        next_cycle();
        start = 1'b0;
        first_interval = 1'b0;
        while (busy && edge_index - start_edge < DONE_LIMIT) begin
            next_cycle();
        end
        repeat (3) next_cycle();
        $display("case %0d: first request %0d, done %0d cycles after start, saturation %b %b",
                 index, first_request_edge - start_edge, done_edge - start_edge, fft_saturated, hold_saturated);
        if (busy || done_pulses != 1) begin
            fail($sformatf("case %0d: busy %b and %0d done pulses after the run", index, busy, done_pulses));
        end
        if (first_request_edge - start_edge != FIRST_REQUEST || done_edge - start_edge != DONE_CYCLE) begin
            fail($sformatf("case %0d: schedule differs from the specification's", index));
        end
        if ({fft_saturated, hold_saturated} !== config_word[1:0]) begin
            fail($sformatf("case %0d: saturation flags %b %b, model %b %b", index, fft_saturated, hold_saturated,
                   config_word[1], config_word[0]));
        end
    endtask

    initial begin
        edge_index = 0;
        start_edge = 0;
        first_request_edge = 0;
        done_edge = 0;
        errors = 0;
        start = 1'b0;
        first_interval = 1'b0;
        fft_scale = '0;
        hold_shift = '0;
        window0_start = '0;
        window1_start = '0;
        idle_requests();
        if (!$value$plusargs("vectors=%s", vectors)) begin
            vectors = "build/fft/vectors";
        end
        $readmemh({vectors, "/config.hex"}, configs);
        $readmemh({vectors, "/cos.hex"}, cos_words);
        $readmemh({vectors, "/spec_in.hex"}, spec_in);
        $readmemh({vectors, "/spec_out.hex"}, spec_out);
        $readmemh({vectors, "/hold_out.hex"}, hold_out);
        if ($isunknown(configs[0]) || configs[0] == '0 || configs[0] > 48'(MAX_CASES)) begin
            $fatal(1, "BENCH FAIL: no vectors in %s", vectors);
        end

        // Reset for eight cycles, from high so that the reset has an edge
        rst_n = 1'b1;
        #1;
        rst_n = 1'b0;
        repeat (8) next_cycle();
        rst_n = 1'b1;
        next_cycle();
        if (busy || done || fft_saturated || hold_saturated) begin
            fail($sformatf("outputs not clear after reset"));
        end

        load_cos();
        for (int index = 0; index < int'(configs[0]); index++) begin
            $display("case %0d: loading", index);
            load_spectra(index);
            run_interval(index);
            check_spectra(index);
            check_holding(index);
        end
        if (errors != 0) begin
            $fatal(1, "BENCH FAIL: %0d errors", errors);
        end
        $display("BENCH PASS");
        $finish;
    end

    // Stop a hung run
    initial begin
        #20ms;
        $fatal(1, "BENCH FAIL: watchdog");
    end

endmodule
