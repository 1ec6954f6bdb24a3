// Record output

module bragg_output #(
    parameter int NUM_SOLVERS = 2
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     port_reset_n,
    input  logic                     record_take,
    input  logic [1:0]               record_solver,
    input  logic [9:0]               record_bin,
    input  logic                     record_window,
    input  logic                     trailer_take,
    input  logic [8:0]               record_count,
    input  logic [NUM_SOLVERS-1:0]   result_valid,
    input  logic [2*NUM_SOLVERS-1:0] result_sources,
    input  logic [9*NUM_SOLVERS-1:0] result_bearing1,
    input  logic [9*NUM_SOLVERS-1:0] result_bearing2,
    input  logic [15:0]              cfg_line0,
    input  logic [15:0]              cfg_line1,
    input  logic [15:0]              cfg_vscale,
    input  logic [15:0]              cfg_cell_number,
    input  logic                     table_flag,
    input  logic                     fft_saturated,
    input  logic                     hold_saturated,
    input  logic [1:0]               region_valid,
    input  logic [1:0]               region_capped,
    input  logic                     readback_valid,
    input  logic [63:0]              readback_data,
    output logic                     m_rec_valid,
    output logic [63:0]              m_rec_data
);

    // Difference stage
    logic               first_valid;
    logic [1:0]         first_solver;
    logic [9:0]         first_bin;
    logic               first_window;
    logic signed [15:0] line;
    logic signed [16:0] difference;

    // Product stage
    logic [15:0]        scale;
    logic               second_valid;
    logic [1:0]         second_solver;
    logic [9:0]         second_bin;
    logic               second_window;
    logic signed [32:0] product;

    // Result of the solver, padded to four solvers
    logic [3:0]         valid_padded;
    logic [7:0]         sources_padded;
    logic [35:0]        bearing1_padded;
    logic [35:0]        bearing2_padded;
    logic [1:0]         sources;
    logic               two_sources;
    logic [8:0]         bearing1;
    logic [8:0]         bearing2;

    // Records
    logic [15:0]        velocity;
    logic [63:0]        bin_word;
    logic [63:0]        trailer_word;

    // Take the difference from the window's line
    assign line = record_window ? cfg_line1 : cfg_line0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_valid <= 1'b0;
            first_solver <= '0;
            first_bin <= '0;
            first_window <= 1'b0;
            difference <= '0;
        end else begin
            first_valid <= record_take;
            first_solver <= record_solver;
            first_bin <= record_bin;
            first_window <= record_window;
            difference <= $signed({record_bin, 6'b0}) - line;
        end
    end

    // Scale it, with a local copy of VSCALE since the register file is across the die
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scale <= '0;
            second_valid <= 1'b0;
            second_solver <= '0;
            second_bin <= '0;
            second_window <= 1'b0;
            product <= '0;
        end else begin
            scale <= cfg_vscale;
            second_valid <= first_valid;
            second_solver <= first_solver;
            second_bin <= first_bin;
            second_window <= first_window;
            product <= difference * $signed({1'b0, scale});
        end
    end

    // Saturate the top bits to 16
    assign velocity = (product[32] != product[31]) ? {product[32], {15{~product[32]}}} : product[31:16];

    // Select the solver's result
    assign valid_padded = 4'(result_valid);
    assign sources_padded = 8'(result_sources);
    assign bearing1_padded = 36'(result_bearing1);
    assign bearing2_padded = 36'(result_bearing2);
    assign sources = sources_padded[2*second_solver +: 2];
    assign two_sources = sources == 2'd2;
    assign bearing1 = bearing1_padded[9*second_solver +: 9];
    assign bearing2 = bearing2_padded[9*second_solver +: 9] & {9{two_sources}};

    // Pack the records
    assign bin_word = {4'h1, second_window, two_sources, second_bin, velocity, bearing1, bearing2, 14'd0};
    assign trailer_word = {4'h2, cfg_cell_number, record_count, ~region_valid[1], ~region_valid[0], region_capped,
                           hold_saturated, fft_saturated, table_flag, 28'd0};

    // Send whichever record is requested, since requests never meet
    // The port registers take no clear, so that the port changes only at clock
    // edges and meets its output budget at a reset too. They load zero at each
    // edge that samples the rst_n pin low, on a path timed from that pin.
    always_ff @(posedge clk) begin
        m_rec_valid <= port_reset_n & (second_valid | trailer_take | readback_valid);
        m_rec_data <= {64{port_reset_n}} & (({64{second_valid}} & bin_word)
                                          | ({64{trailer_take}} & trailer_word)
                                          | ({64{readback_valid}} & readback_data));
    end

    // Check that the solver's result is final
    always_ff @(posedge clk) begin
        if (second_valid) begin
            assert (valid_padded[second_solver]);
        end
    end

endmodule
