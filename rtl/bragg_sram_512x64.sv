// 512x64 single-port SRAM wrapper

module bragg_sram_512x64 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        req_en,
    input  logic        req_write,
    input  logic [8:0]  req_addr,
    input  logic [63:0] req_wdata,
    output logic [63:0] rdata
);

    logic        enable_q;
    logic        write_q;
    logic [8:0]  addr_q;
    logic [63:0] wdata_q;
    logic [63:0] macro_dout;

    // Register the request
    // These registers take no reset, so that the macro pins change only at
    // clock edges and a write requested before rst_n falls still reaches the
    // macro. Every requester is idle in reset, so they then load no request.
    always_ff @(posedge clk) begin
        enable_q <= req_en;
        write_q <= req_write;
        addr_q <= req_addr;
        wdata_q <= req_wdata;
    end

    // Macro with its test port tied off
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(enable_q),
        .A_WEN(write_q),
        .A_REN(enable_q & ~write_q),
        .A_ADDR(addr_q),
        .A_DIN(wdata_q),
        .A_DLY(1'b1),
        .A_DOUT(macro_dout),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR('0),
        .A_BIST_DIN('0),
        .A_BIST_BM('0)
    );

    // Capture the read data at the macro pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata <= '0;
        end else begin
            rdata <= macro_dout;
        end
    end

endmodule
