// Solver multipliers and accumulator, revision C

module bragg_solver_mac (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_enable,
    input  logic               test_mode,
    input  logic               live,
    input  logic               acc_read,
    input  logic signed [23:0] a1,
    input  logic signed [17:0] b1,
    input  logic signed [23:0] a2,
    input  logic signed [17:0] b2,
    input  logic [1:0]         base,
    output logic signed [41:0] acc
);

    localparam logic [1:0] BASE_ZERO = 2'd0;
    localparam logic [1:0] BASE_HALF = 2'd1;
    localparam logic [1:0] BASE_IDENTITY = 2'd2;
    localparam logic [1:0] BASE_ACC = 2'd3;
    localparam logic signed [41:0] HALF = 42'sd32768;
    localparam logic signed [41:0] IDENTITY = 42'sd4295000064;

    logic signed [23:0] a1_in;
    logic signed [17:0] b1_in;
    logic signed [23:0] a2_in;
    logic signed [17:0] b2_in;
    logic [1:0]         base_in;
    logic signed [41:0] product1;
    logic signed [41:0] product2;
    logic [1:0]         base_product;
    logic signed [41:0] base_value;
    logic               live_operand;
    logic               live_product;
    logic               operand_clock;
    logic               product_clock;
    logic               acc_clock;

    // Live operation through the stages
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_operand <= 1'b0;
            live_product <= 1'b0;
        end else begin
            live_operand <= live;
            live_product <= live_operand;
        end
    end

    // One gate per stage
    // A stage loads only behind a live operation, so the multipliers and the
    // adder keep their last inputs between operations. Nothing reads a
    // product or the sum of an empty issue slot.
    bragg_clock_gate u_operand_gate (
        .clk(clk),
        .enable(live),
        .test_enable(test_enable),
        .gated_clock(operand_clock)
    );

    bragg_clock_gate u_product_gate (
        .clk(clk),
        .enable(live_operand),
        .test_enable(test_enable),
        .gated_clock(product_clock)
    );

    bragg_clock_gate u_acc_gate (
        .clk(clk),
        .enable(live_product),
        .test_enable(test_enable),
        .gated_clock(acc_clock)
    );

    // Operand registers
    always_ff @(posedge operand_clock or negedge rst_n) begin
        if (!rst_n) begin
            a1_in <= '0;
            b1_in <= '0;
            a2_in <= '0;
            b2_in <= '0;
            base_in <= '0;
        end else begin
            a1_in <= a1;
            b1_in <= b1;
            a2_in <= a2;
            b2_in <= b2;
            base_in <= base;
        end
    end

    // Check that a closed operand gate drops only the empty operation
    operand_gate_closed: assert property (@(posedge clk) disable iff (!rst_n || test_enable || test_mode)
        !live |-> (a1 == '0) && (b1 == '0) && (a2 == '0) && (b2 == '0) && (base == BASE_ZERO));

`ifndef SYNTHESIS
    // Keep the last tick's stage flags for the gate checks
    // The clock is gated and stops in reset, so this history is cleared with
    // the registers, where $past would hold the ticks before the reset.
    logic live_history;
    logic live_operand_history;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_history <= 1'b0;
            live_operand_history <= 1'b0;
        end else begin
            live_history <= live;
            live_operand_history <= live_operand;
        end
    end

    // Check that the stage gates are closed behind an empty operation
    product_gate_idle: assert property (@(posedge clk) disable iff (!rst_n || test_enable || test_mode)
        !live_history |-> !live_operand);
    acc_gate_idle: assert property (@(posedge clk) disable iff (!rst_n || test_enable || test_mode)
        !live_operand_history |-> !live_product);
`endif

    // Products
    always_ff @(posedge product_clock or negedge rst_n) begin
        if (!rst_n) begin
            product1 <= '0;
            product2 <= '0;
            base_product <= '0;
        end else begin
            product1 <= a1_in * b1_in;
            product2 <= a2_in * b2_in;
            base_product <= base_in;
        end
    end

    // Check that the product registers would load their own value while closed
    product_gate_closed: assert property (@(posedge clk) disable iff (!rst_n || test_enable || test_mode)
        !live_operand |-> (product1 == a1_in * b1_in) && (product2 == a2_in * b2_in) && (base_product == base_in));

    // Sum with its base
    always_comb begin
        case (base_product)
            BASE_ZERO: base_value = 42'sd0;
            BASE_HALF: base_value = HALF;
            BASE_IDENTITY: base_value = IDENTITY;
            default: base_value = acc;
        endcase
    end

    always_ff @(posedge acc_clock or negedge rst_n) begin
        if (!rst_n) begin
            acc <= '0;
        end else begin
            acc <= base_value + product1 + product2;
        end
    end

    // Check that nothing reads the sum that a closed gate keeps back
    // The next cycle reads the sum when it names a destination, feeds the
    // CORDIC or is the base of the operation behind it.
    acc_gate_closed: assert property (@(posedge clk) disable iff (!rst_n || test_enable || test_mode)
        !live_product |-> !acc_read && !(live_operand && (base_in == BASE_ACC)));

endmodule
