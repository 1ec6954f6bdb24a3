// Output unit bench

module output_tb;

    localparam int NUM_SOLVERS = 3;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        record_take = 1'b0;
    logic [1:0]  record_solver = '0;
    logic [9:0]  record_bin = '0;
    logic        record_window = 1'b0;
    logic        trailer_take = 1'b0;
    logic [8:0]  record_count = '0;
    logic [2:0]  result_valid = '1;
    logic [5:0]  result_sources = '0;
    logic [26:0] result_bearing1 = '0;
    logic [26:0] result_bearing2 = '0;
    logic [15:0] cfg_line0 = '0;
    logic [15:0] cfg_line1 = '0;
    logic [15:0] cfg_vscale = '0;
    logic [15:0] cfg_cell_number = '0;
    logic        table_flag = 1'b0;
    logic        fft_saturated = 1'b0;
    logic        hold_saturated = 1'b0;
    logic [1:0]  region_valid = '0;
    logic [1:0]  region_capped = '0;
    logic        readback_valid = 1'b0;
    logic [63:0] readback_data = '0;
    logic        m_rec_valid;
    logic [63:0] m_rec_data;

    logic [63:0] due_word [$];
    int          due_cycle [$];
    int          cycle = 0;
    int          errors = 0;
    int          records = 0;

    always #5 clk = ~clk;

    bragg_output #(
        .NUM_SOLVERS(NUM_SOLVERS)
    ) dut (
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
        .readback_valid(readback_valid),
        .readback_data(readback_data),
        .m_rec_valid(m_rec_valid),
        .m_rec_data(m_rec_data)
    );

    // Compare the port with the record due in this cycle
    task automatic check_port();
        if (m_rec_valid) begin
            if (due_cycle.size() == 0 || due_cycle[0] != cycle) begin
                $error("output: unexpected record %016h in cycle %0d", m_rec_data, cycle);
                errors++;
            end else begin
                if (m_rec_data !== due_word[0]) begin
                    $error("output: cycle %0d gave %016h, model %016h", cycle, m_rec_data, due_word[0]);
                    errors++;
                end
                void'(due_cycle.pop_front());
                void'(due_word.pop_front());
                records++;
            end
        end else begin
            if (m_rec_data !== '0) begin
                $error("output: data %016h without valid in cycle %0d", m_rec_data, cycle);
                errors++;
            end
            if (due_cycle.size() != 0 && due_cycle[0] == cycle) begin
                $error("output: record due in cycle %0d is missing", cycle);
                errors++;
                void'(due_cycle.pop_front());
                void'(due_word.pop_front());
            end
        end
    endtask

    task automatic expect_word(input logic [63:0] word, input int latency);
        due_word.push_back(word);
        due_cycle.push_back(cycle + latency);
    endtask

    initial begin
        string       path;
        string       kind;
        int          file;
        int          idle;
        logic [63:0] word;
        logic [6:0]  flags;
        logic [15:0] number;
        logic [8:0]  count;
        logic [9:0]  bin_number;
        logic        window;
        logic [1:0]  solver;
        bit          done;

        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "output: no +vectors=FILE");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "output: cannot open %s", path);
        end
        $display("output: vectors from %s", path);

        repeat (8) @(negedge clk);
        rst_n = 1'b1;

        // Apply one request a cycle
        idle = 0;
        done = 1'b0;
        while (!done) begin
            @(negedge clk);
            cycle++;
            check_port();
            record_take = 1'b0;
            trailer_take = 1'b0;
            readback_valid = 1'b0;
            readback_data = '0;
            if (idle > 0) begin
                idle--;
                continue;
            end
            forever begin
                if ($fscanf(file, " %s", kind) != 1) begin
                    $fatal(1, "output: vectors end without E");
                end
                if (kind == "G") begin
                    void'($fscanf(file, " %h %h %h %h %h %h", cfg_line0, cfg_line1, cfg_vscale,
                                  result_sources, result_bearing1, result_bearing2));
                    continue;
                end
                if (kind == "B") begin
                    void'($fscanf(file, " %h %h %h %h", bin_number, window, solver, word));
                    record_take = 1'b1;
                    record_bin = bin_number;
                    record_window = window;
                    record_solver = solver;
                    expect_word(word, 3);
                end else if (kind == "T") begin
                    void'($fscanf(file, " %h %h %h %h", number, count, flags, word));
                    trailer_take = 1'b1;
                    cfg_cell_number = number;
                    record_count = count;
                    region_valid = ~flags[6:5];
                    region_capped = flags[4:3];
                    hold_saturated = flags[2];
                    fft_saturated = flags[1];
                    table_flag = flags[0];
                    expect_word(word, 1);
                end else if (kind == "K") begin
                    void'($fscanf(file, " %h", word));
                    readback_valid = 1'b1;
                    readback_data = word;
                    expect_word(word, 1);
                end else if (kind == "W") begin
                    void'($fscanf(file, " %h", idle));
                    idle--;
                end else begin
                    done = 1'b1;
                end
                break;
            end
            if (cycle % 500 == 0) begin
                $display("output: cycle %0d, %0d records, %0d errors", cycle, records, errors);
            end
        end

        // Drain the pipeline
        repeat (4) begin
            @(negedge clk);
            cycle++;
            check_port();
        end
        if (due_cycle.size() != 0) begin
            $error("output: %0d records never came", due_cycle.size());
            errors++;
        end
        $display("output: %0d records checked against the model", records);

        // Reset with a record on the port, then a trailer in the first cycle after it
        readback_valid = 1'b1;
        readback_data = 64'h3000_0000_1234_5678;
        @(negedge clk);
        readback_valid = 1'b0;
        if (!m_rec_valid) begin
            $error("output: readback missing before the reset");
            errors++;
        end
        rst_n = 1'b0;
        #1;
        if (!m_rec_valid || m_rec_data !== 64'h3000_0000_1234_5678) begin
            $error("output: the port changed before the edge that samples the reset");
            errors++;
        end
        @(negedge clk);
        if (m_rec_valid || m_rec_data != '0) begin
            $error("output: the port is not zero after the edge that sampled the reset");
            errors++;
        end
        repeat (7) @(negedge clk);
        rst_n = 1'b1;
        trailer_take = 1'b1;
        cfg_cell_number = 16'h00A5;
        record_count = 9'd256;
        region_valid = 2'b11;
        region_capped = 2'b00;
        {hold_saturated, fft_saturated, table_flag} = 3'b000;
        @(negedge clk);
        trailer_take = 1'b0;
        if (!m_rec_valid || m_rec_data !== 64'h200A_5800_0000_0000) begin
            $error("output: trailer after reset gave %b %016h", m_rec_valid, m_rec_data);
            errors++;
        end
        $display("output: reset with a record on the port checked");

        $display("output: %0d errors", errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
