// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_CYCLES = 65536;
    localparam real PERIOD = 40.0;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [95:0] s_axis_tdata = 'x;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tlast = 'x;
    logic        s_axis_tready;
    logic        m_rec_valid;
    logic [63:0] m_rec_data;
    logic        scan_en = 1'b1;
    logic        test_mode = 1'b1;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    logic [23:0] vectors [MAX_CYCLES];
    string       vector_file;
    int          cycles;
    int          mismatches [CHAINS];
    int          checked [CHAINS];
    int          failed;

    bragg dut (
        .clk(clk),
        .rst_n(rst_n),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tready(s_axis_tready),
        .m_rec_valid(m_rec_valid),
        .m_rec_data(m_rec_data),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    always #(PERIOD / 2) clk = ~clk;

    initial begin
        // Load the vectors, one cycle a line
        if (!$value$plusargs("vectors=%s", vector_file)) begin
            $display("SCAN FAIL no +vectors file");
            $fatal(1);
        end
        $readmemh(vector_file, vectors);
        cycles = 0;
        while (cycles < MAX_CYCLES && !$isunknown(vectors[cycles])) begin
            cycles++;
        end
        if (cycles == 0) begin
            $display("SCAN FAIL no vectors in %s", vector_file);
            $fatal(1);
        end
        $display("scan: %0d shift cycles from %s", cycles, vector_file);

        // Reset the flops through the test-mode bypass
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        // Compare before each edge, then drive the next bits
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (vectors[cycle][chain]) begin
                    checked[chain]++;
                    if (scan_out[chain] !== vectors[cycle][8 + chain]) begin
                        mismatches[chain]++;
                        if (mismatches[chain] <= 3) begin
                            $display("scan: chain %0d cycle %0d: scan_out is %b, expected %b",
                                     chain, cycle, scan_out[chain], vectors[cycle][8 + chain]);
                        end
                    end
                end
            end
            scan_in = vectors[cycle][23:16];
            @(negedge clk);
        end

        // Report each chain
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan: chain %0d, %0d bits compared, %0d wrong", chain, checked[chain], mismatches[chain]);
            if (mismatches[chain] != 0 || checked[chain] == 0) begin
                failed++;
            end
        end
        if (failed != 0) begin
            $error("SCAN FAIL on %0d chains", failed);
        end else begin
            $display("SCAN PASS");
        end
        $finish;
    end

endmodule
