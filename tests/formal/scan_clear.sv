// Scan clear checks

module bragg_scan_clear_check (
    input logic       clk,
    input logic       rst_n,
    input logic       clear,
    input logic       value_valid,
    input logic       ending,
    input logic       streaming,
    input logic       wrapping,
    input logic [2:0] phase,
    input logic [8:0] bearing
);

    localparam int BEARINGS = 360;

    logic [8:0] values;
    logic       ended;

    // Count the values and note the end of the scan since the slot start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            values <= '0;
            ended <= 1'b0;
        end else if (clear) begin
            values <= '0;
            ended <= 1'b0;
        end else begin
            if (value_valid) begin
                values <= values + 9'd1;
            end
            if (ending) begin
                ended <= 1'b1;
            end
        end
    end

    // The solver sends one value for each pattern beat of its slot, never in
    // the slot start cycle, and starts a slot only before the first value or
    // after the scan has ended. The proof takes both as given on the scan
    // alone, and every run of the trace compare checks them on both solvers.
`ifdef FORMAL
    logic started = 1'b0;

    // Start the proof in reset
    always @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    scan_value_slot: assume property (@(posedge clk) disable iff (!rst_n)
        !value_valid || (!clear && (values < 9'(BEARINGS))));
    scan_clear_ended: assume property (@(posedge clk) disable iff (!rst_n)
        !clear || (values == 9'd0) || ended);
`else
    scan_value_slot: assert property (@(posedge clk) disable iff (!rst_n)
        !value_valid || (!clear && (values < 9'(BEARINGS))));
    scan_clear_ended: assert property (@(posedge clk) disable iff (!rst_n)
        !clear || (values == 9'd0) || ended);
`endif

    // Tie the phase and bearing to the value count
    // These hold in every reachable state, and the induction needs them.
    scan_phase_known: assert property (@(posedge clk) disable iff (!rst_n)
        phase <= 3'd4);
    scan_phase_stream: assert property (@(posedge clk) disable iff (!rst_n)
        (phase != 3'd0) || ((bearing == values) && (values < 9'(BEARINGS)) && !ended));
    scan_phase_last: assert property (@(posedge clk) disable iff (!rst_n)
        (phase != 3'd1) || ((bearing == 9'd360) && (values == 9'(BEARINGS)) && !ended));
    scan_phase_first: assert property (@(posedge clk) disable iff (!rst_n)
        (phase != 3'd2) || ((values == 9'(BEARINGS)) && !ended));
    scan_phase_settle: assert property (@(posedge clk) disable iff (!rst_n)
        (phase != 3'd3) || ((values == 9'(BEARINGS)) && !ended));
    scan_phase_result: assert property (@(posedge clk) disable iff (!rst_n)
        (phase != 3'd4) || ((values == 9'(BEARINGS)) && ended));

    // Check that a slot start never meets a streaming or wrapping scan
    // Only then would the clear term in the load of run_start decide it.
    scan_clear_idle: assert property (@(posedge clk) disable iff (!rst_n)
        !(clear && (streaming || wrapping)));

endmodule

bind bragg_solver_scan bragg_scan_clear_check u_scan_clear_check (.*);
