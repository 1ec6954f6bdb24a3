// Unknown outputs after reset

`timescale 1ns/1ps

`ifndef XCHECK_DUT
`define XCHECK_DUT bragg
`endif

module xcheck_tb;

    localparam real PERIOD = 9.765625;
    localparam int RESET_CYCLES = 8;
    localparam int REPORT_LIMIT = 5;

    // Packet header fields
    localparam logic [15:0] MARKER_UPPER = 16'hB7A6;
    localparam logic [15:0] MARKER_LOWER = 16'h4A5C;
    localparam logic [3:0] TYPE_INTERVAL = 4'd0;
    localparam logic [3:0] TYPE_WRITE = 4'd1;
    localparam logic [3:0] TYPE_READ = 4'd2;
    localparam logic [3:0] TYPE_TABLE = 4'd3;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [95:0] s_axis_tdata = 'x;
    logic        s_axis_tvalid = 'x;
    logic        s_axis_tlast = 'x;
    logic        s_axis_tready;
    logic        m_rec_valid;
    logic [63:0] m_rec_data;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_in = 'x;
    logic [7:0]  scan_out;

    `XCHECK_DUT dut (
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

    // Registers and two unmapped addresses
    logic [7:0] register_addresses [] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07,
                                           8'h08, 8'h09, 8'h0A, 8'h10, 8'h11, 8'h0B, 8'hFF};

    // Check the outputs a quarter period ahead of every rising edge, from the first edge in reset on
    bit checking = 1'b0;
    int cycles_checked = 0;
    int records = 0;
    int beats = 0;
    int unknown_ready = 0;
    int unknown_valid = 0;
    int unknown_scan = 0;
    int unknown_data = 0;

    always @(negedge clk) begin
        #(PERIOD / 4);
        if (checking) begin
            cycles_checked++;
            if ($isunknown(s_axis_tready)) begin
                unknown_ready++;
                if (unknown_ready <= REPORT_LIMIT) begin
                    $display("xcheck: cycle %0d: s_axis_tready is %b", cycles_checked, s_axis_tready);
                end
            end
            if ($isunknown(m_rec_valid)) begin
                unknown_valid++;
                if (unknown_valid <= REPORT_LIMIT) begin
                    $display("xcheck: cycle %0d: m_rec_valid is %b", cycles_checked, m_rec_valid);
                end
            end
            if ($isunknown(scan_out)) begin
                unknown_scan++;
                if (unknown_scan <= REPORT_LIMIT) begin
                    $display("xcheck: cycle %0d: scan_out is %b", cycles_checked, scan_out);
                end
            end
            if (m_rec_valid === 1'b1) begin
                records++;
                if ($isunknown(m_rec_data)) begin
                    unknown_data++;
                    if (unknown_data <= REPORT_LIMIT) begin
                        $display("xcheck: cycle %0d: m_rec_data is %h with m_rec_valid high", cycles_checked, m_rec_data);
                    end
                end
            end
        end
    end

    // Count accepted beats
    always @(posedge clk) begin
        if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
            beats++;
        end
    end

    // Hold reset for the minimum length with the inputs unknown
    // The upstream DMA is not reset with the block, so its valid is unknown too.
    task automatic apply_reset();
        rst_n = 1'b0;
        s_axis_tvalid = 'x;
        s_axis_tdata = 'x;
        s_axis_tlast = 'x;
        @(negedge clk);
        checking = 1'b1;
        repeat (RESET_CYCLES - 1) @(negedge clk);
        rst_n = 1'b1;
        s_axis_tvalid = 1'b0;
    endtask

    // Offer one beat until it is taken, with random idle cycles ahead of it
    task automatic send(input logic [95:0] data, input logic last);
        while ($urandom_range(3) == 0) begin
            @(negedge clk);
        end
        s_axis_tvalid = 1'b1;
        s_axis_tdata = data;
        s_axis_tlast = last;
        do begin
            @(posedge clk);
        end while (s_axis_tready !== 1'b1);
        @(negedge clk);
        s_axis_tvalid = 1'b0;
        s_axis_tdata = 'x;
        s_axis_tlast = 'x;
    endtask

    function automatic logic [95:0] header(input logic [3:0] kind, input logic [1:0] interval, input logic [1:0] table_select,
                                           input logic [7:0] address, input logic [15:0] field, input logic [31:0] data);
        return {MARKER_UPPER, kind, interval, table_select, address, field, MARKER_LOWER, data};
    endfunction

    function automatic logic [95:0] random_beat();
        return {$urandom(), $urandom(), $urandom()};
    endfunction

    // Read every register and a few unmapped addresses
    task automatic read_registers();
        foreach (register_addresses[index]) begin
            send(header(TYPE_READ, 2'd0, 2'd0, register_addresses[index], 16'h0, 32'h0), 1'b1);
        end
    endtask

    initial begin
        // Start in reset from unknown state and inputs
        $display("xcheck: reset of %0d cycles from unknown state", RESET_CYCLES);
        apply_reset();

        // Access in the first cycle after reset
        $display("xcheck: register reads");
        read_registers();

        // Register writes, a malformed beat and reads
        $display("xcheck: register writes and a malformed packet");
        for (int address = 1; address <= 10; address++) begin
            send(header(TYPE_WRITE, 2'd0, 2'd0, address[7:0], 16'h0, $urandom()), 1'b1);
        end
        send(random_beat(), 1'b1);
        read_registers();

        // Load the cosine table with random words
        $display("xcheck: cosine table load");
        send(header(TYPE_TABLE, 2'd0, 2'd0, 8'h0, 16'h0, 32'h0), 1'b0);
        for (int address = 0; address < 256; address++) begin
            send({64'hx, $urandom()}, address == 255);
        end

        // Ingest interval 0 and let the transform start
        $display("xcheck: sample interval 0");
        send(header(TYPE_INTERVAL, 2'd0, 2'd0, 8'h0, 16'h0001, 32'h0), 1'b0);
        for (int sample = 0; sample < 1024; sample++) begin
            send(random_beat(), sample == 1023);
        end
        $display("xcheck: transform running");
        repeat (1500) @(negedge clk);

        // Reset again in the middle of the transform, with a read waiting
        $display("xcheck: reset during the transform");
        apply_reset();
        read_registers();

        // Reset once more in the middle of an interval
        $display("xcheck: reset during sample beats");
        send(header(TYPE_INTERVAL, 2'd0, 2'd0, 8'h0, 16'h0002, 32'h0), 1'b0);
        for (int sample = 0; sample < 500; sample++) begin
            send(random_beat(), 1'b0);
        end
        apply_reset();
        read_registers();
        repeat (200) @(negedge clk);

        // Report
        $display("xcheck: %0d cycles checked, %0d beats taken, %0d records", cycles_checked, beats, records);
        $display("xcheck: unknown cycles: s_axis_tready %0d, m_rec_valid %0d, scan_out %0d, m_rec_data %0d",
                 unknown_ready, unknown_valid, unknown_scan, unknown_data);
        if (unknown_ready + unknown_valid + unknown_scan + unknown_data != 0) begin
            $error("XCHECK FAIL");
        end else if (records == 0) begin
            $error("XCHECK FAIL no record was seen");
        end else begin
            $display("XCHECK PASS");
        end
        $finish;
    end

endmodule
