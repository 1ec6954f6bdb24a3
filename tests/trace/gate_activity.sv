// Solver clock gate activity monitor

module bragg_gate_activity (
    input logic main_clock,
    input logic solver_clock,
    input logic jacobi_enable,
    input logic rotation_enable,
    input logic scan_enable,
    input logic operand_enable,
    input logic product_enable,
    input logic acc_enable,
    input logic jacobi_clock,
    input logic rotation_clock,
    input logic scan_clock,
    input logic operand_clock,
    input logic product_clock,
    input logic acc_clock
);

    localparam int GATES = 6;

    string           gate_name [GATES] = '{"jacobi", "rotation", "scan", "operand", "product", "acc"};
    longint unsigned total_cycles = 0;
    longint unsigned solver_cycles = 0;
    longint unsigned enabled_cycles [GATES] = '{default: 0};
    longint unsigned solver_enabled_cycles [GATES] = '{default: 0};
    longint unsigned gated_edges [GATES] = '{default: 0};
    logic [GATES-1:0] enable;

    assign enable = {acc_enable, product_enable, operand_enable, scan_enable, rotation_enable, jacobi_enable};

    // Count the enables at every edge of the block clock
    always @(posedge main_clock) begin
        total_cycles <= total_cycles + 1;
        for (int g = 0; g < GATES; g++)
            if (enable[g] === 1'b1)
                enabled_cycles[g] <= enabled_cycles[g] + 1;
    end

    // Count them again at the edges that the solver gate lets through
    always @(posedge solver_clock) begin
        solver_cycles <= solver_cycles + 1;
        for (int g = 0; g < GATES; g++)
            if (enable[g] === 1'b1)
                solver_enabled_cycles[g] <= solver_enabled_cycles[g] + 1;
    end

    // Count the edges of each gated clock
    always @(posedge jacobi_clock) gated_edges[0] <= gated_edges[0] + 1;
    always @(posedge rotation_clock) gated_edges[1] <= gated_edges[1] + 1;
    always @(posedge scan_clock) gated_edges[2] <= gated_edges[2] + 1;
    always @(posedge operand_clock) gated_edges[3] <= gated_edges[3] + 1;
    always @(posedge product_clock) gated_edges[4] <= gated_edges[4] + 1;
    always @(posedge acc_clock) gated_edges[5] <= gated_edges[5] + 1;

    // Append one line a gate to the file that the run names
    // Every solver appends to the same file, so the run must start without it.
    string activity_name;
    int    activity_file;
    int    gate;

    final begin
        if ($value$plusargs("gate_activity=%s", activity_name)) begin
            activity_file = $fopen(activity_name, "a");
            for (gate = 0; gate < GATES; gate++)
                $fdisplay(activity_file, "%m %s total %0d solver %0d enabled %0d solver_enabled %0d gated_edges %0d",
                          gate_name[gate], total_cycles, solver_cycles, enabled_cycles[gate],
                          solver_enabled_cycles[gate], gated_edges[gate]);
            $fclose(activity_file);
        end
    end

endmodule

bind bragg_solver bragg_gate_activity u_gate_activity (
    .main_clock(bragg.clk),
    .solver_clock(clk),
    .jacobi_enable(jacobi_enable),
    .rotation_enable(rotation_enable),
    .scan_enable(scan_enable),
    .operand_enable(live),
    .product_enable(u_mac.live_operand),
    .acc_enable(u_mac.live_product),
    .jacobi_clock(jacobi_clock),
    .rotation_clock(rotation_clock),
    .scan_clock(scan_clock),
    .operand_clock(u_mac.operand_clock),
    .product_clock(u_mac.product_clock),
    .acc_clock(u_mac.acc_clock)
);
