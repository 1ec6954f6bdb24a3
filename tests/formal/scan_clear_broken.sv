// Scan clear check with a wrong condition

module bragg_scan_clear_broken (
    input logic       clk,
    input logic       rst_n,
    input logic       clear,
    input logic [2:0] phase
);

    // Claim that a slot start never finds the scan in its streaming phase
    // This is false after reset and after an empty slot, so the proof must fail.
    scan_clear_stream: assert property (@(posedge clk) disable iff (!rst_n)
        !(clear && (phase == 3'd0)));

endmodule

bind bragg_solver_scan bragg_scan_clear_broken u_scan_clear_broken (.*);
