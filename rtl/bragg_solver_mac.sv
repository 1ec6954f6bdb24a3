// Solver multipliers and accumulator

module bragg_solver_mac (
    input  logic               clk,
    input  logic               rst_n,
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

    // Operand registers
    always_ff @(posedge clk or negedge rst_n) begin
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

    // Products
    always_ff @(posedge clk or negedge rst_n) begin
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

    // Sum with its base
    always_comb begin
        case (base_product)
            BASE_ZERO: base_value = 42'sd0;
            BASE_HALF: base_value = HALF;
            BASE_IDENTITY: base_value = IDENTITY;
            default: base_value = acc;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc <= '0;
        end else begin
            acc <= base_value + product1 + product2;
        end
    end

endmodule
