// Register file testbench of revision G

`timescale 1ns/1ps

module tb_registers;

    localparam logic [7:0] ADDRESS_ID = 8'h00;
    localparam logic [7:0] ADDRESS_ERRORS = 8'h10;
    localparam logic [7:0] ADDRESS_CELLS = 8'h11;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        read_valid = 1'b0;
    logic [7:0]  read_address = ADDRESS_ERRORS;
    logic [31:0] read_value;
    logic        error = 1'b0;
    logic        write_allowed;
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
    int          failures = 0;

    bragg_ingest_registers #(
        .NUM_SOLVERS(2)
    ) dut (
        .clk(clk),
        .rst_n(rst_n),
        .write_enable(1'b0),
        .write_address(8'h00),
        .write_data(32'h0),
        .write_allowed(write_allowed),
        .read_valid(read_valid),
        .read_address(read_address),
        .read_value(read_value),
        .copy_enable(1'b0),
        .cell_number(16'h0),
        .error(error),
        .cell_done(1'b0),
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

    always #5 clk = ~clk;

    // Drive one cycle, with the inputs set after the falling edge
    task automatic step(input logic valid, input logic [7:0] address, input logic counted);
        @(negedge clk);
        read_valid = valid;
        read_address = address;
        error = counted;
        @(posedge clk);
        #1;
        read_valid = 1'b0;
        error = 1'b0;
    endtask

    task automatic expect_value(input logic [7:0] address, input logic [31:0] expected, input string what);
        @(negedge clk);
        read_address = address;
        #1;
        if (read_value !== expected) begin
            $display("BENCH FAIL %s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, read_value, expected);
            failures++;
        end else begin
            $display("tb_registers: %s, 0x%02h reads 0x%08h", what, address, read_value);
        end
    endtask

    task automatic count(input int errors);
        repeat (errors) step(1'b0, ADDRESS_ERRORS, 1'b1);
    endtask

    initial begin
        // Release reset
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        expect_value(ADDRESS_ID, 32'h4252_0302, "ID");
        expect_value(ADDRESS_ERRORS, 32'd0, "after reset");

        // Clear on a read
        count(3);
        expect_value(ADDRESS_ERRORS, 32'd3, "three errors");
        step(1'b1, ADDRESS_ERRORS, 1'b0);
        expect_value(ADDRESS_ERRORS, 32'd0, "read alone");

        // Count an error at the clearing edge
        count(5);
        step(1'b1, ADDRESS_ERRORS, 1'b1);
        expect_value(ADDRESS_ERRORS, 32'd1, "read with an error at its edge");

        // Keep the count on other reads and on a read not executed
        step(1'b1, ADDRESS_CELLS, 1'b0);
        step(1'b1, ADDRESS_ID, 1'b1);
        step(1'b0, ADDRESS_ERRORS, 1'b0);
        expect_value(ADDRESS_ERRORS, 32'd2, "reads of other registers");

        // Saturate, then clear with an error at the same edge
        count(65_540);
        expect_value(ADDRESS_ERRORS, 32'h0000_FFFF, "saturated");
        step(1'b1, ADDRESS_ERRORS, 1'b1);
        expect_value(ADDRESS_ERRORS, 32'd1, "saturated read with an error at its edge");

        // Reset during a readback
        count(4);
        @(negedge clk);
        read_valid = 1'b1;
        read_address = ADDRESS_ERRORS;
        #2;
        rst_n = 1'b0;
        @(posedge clk);
        #1;
        read_valid = 1'b0;
        if (read_value !== 32'd0) begin
            $display("BENCH FAIL reset during a readback: ERRORS reads 0x%08h", read_value);
            failures++;
        end
        @(negedge clk);
        rst_n = 1'b1;
        step(1'b0, ADDRESS_ERRORS, 1'b1);
        expect_value(ADDRESS_ERRORS, 32'd1, "error in the first cycle after reset");

        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d checks", failures);
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #2_000_000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
