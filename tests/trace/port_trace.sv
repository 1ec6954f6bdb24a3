// Port trace monitor

module bragg_port_trace (
    input logic        clk,
    input logic        s_axis_tready,
    input logic        m_rec_valid,
    input logic [63:0] m_rec_data,
    input logic [7:0]  scan_out
);

    int              trace_file = 0;
    string           trace_name;
    longint unsigned edges = 0;
    longint unsigned events = 0;
    logic            written = 1'b0;
    logic            last_ready;
    logic            last_valid;
    logic [63:0]     last_data;
    logic [7:0]      last_scan;

    // Open the file that the run names
    initial begin
        if ($value$plusargs("port_trace=%s", trace_name)) begin
            trace_file = $fopen(trace_name, "w");
            if (trace_file == 0)
                $display("BENCH FAIL port trace: cannot open %s", trace_name);
            else
                $fdisplay(trace_file, "# port trace of %m: cycle s_axis_tready m_rec_valid m_rec_data scan_out");
        end
    end

    always @(posedge clk) begin
        edges <= edges + 1;
    end

    // Write the outputs at the falling edge in every cycle where one changed
    // The cycle is numbered by the rising edge that ends it, as the testbench counts.
    always @(negedge clk) begin
        if (trace_file != 0
            && (!written || s_axis_tready !== last_ready || m_rec_valid !== last_valid
                || m_rec_data !== last_data || scan_out !== last_scan)) begin
            $fdisplay(trace_file, "%0d %b %b %h %h", edges + 1, s_axis_tready, m_rec_valid, m_rec_data, scan_out);
            events <= events + 1;
            written <= 1'b1;
            last_ready <= s_axis_tready;
            last_valid <= m_rec_valid;
            last_data <= m_rec_data;
            last_scan <= scan_out;
        end
    end

    // Close with the number of cycles and of changes
    final begin
        if (trace_file != 0) begin
            $fdisplay(trace_file, "end %0d %0d", edges, events);
            $fclose(trace_file);
        end
    end

endmodule

bind bragg bragg_port_trace u_port_trace (.*);
