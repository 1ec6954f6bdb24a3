// Ingest register file

module bragg_ingest_registers #(
    parameter int NUM_SOLVERS = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data,
    output logic        write_allowed,
    input  logic        read_valid,
    input  logic [7:0]  read_address,
    output logic [31:0] read_value,
    input  logic        copy_enable,
    input  logic [15:0] cell_number,
    input  logic        error,
    input  logic        cell_done,
    output logic [9:0]  cfg_fft_scale,
    output logic [4:0]  cfg_hold_shift,
    output logic [9:0]  cfg_window0_start,
    output logic [9:0]  cfg_window1_start,
    output logic [20:0] cfg_peak_min,
    output logic [3:0]  cfg_null_shift,
    output logic [7:0]  cfg_source_ratio,
    output logic [15:0] cfg_line0,
    output logic [15:0] cfg_line1,
    output logic [15:0] cfg_vscale,
    output logic [15:0] cfg_cell_number
);

    localparam logic [31:0] ID = {24'h425203, 8'(NUM_SOLVERS)};

    // Live registers
    logic [9:0]  fft_scale;
    logic [4:0]  hold_shift;
    logic [9:0]  window0_start;
    logic [9:0]  window1_start;
    logic [20:0] peak_min;
    logic [3:0]  null_shift;
    logic [7:0]  source_ratio;
    logic [15:0] line0;
    logic [15:0] line1;
    logic [15:0] vscale;
    logic [15:0] errors;
    logic [15:0] cells;

    // Read clear of ERRORS
    logic        read_clear;
    (* keep *) logic [15:0] errors_kept;

    assign write_allowed = (write_address >= 8'h01) & (write_address <= 8'h0A);

    // Write the live registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fft_scale <= 10'h3FF;
            hold_shift <= 5'd8;
            window0_start <= 10'd665;
            window1_start <= 10'd103;
            peak_min <= 21'd64;
            null_shift <= 4'd4;
            source_ratio <= 8'h40;
            line0 <= 16'hC6C0;
            line1 <= 16'h39C0;
            vscale <= 16'h1000;
        end else if (write_enable) begin
            unique case (write_address)
                8'h01: fft_scale <= write_data[9:0];
                8'h02: hold_shift <= write_data[4:0];
                8'h03: window0_start <= write_data[9:0];
                8'h04: window1_start <= write_data[9:0];
                8'h05: peak_min <= write_data[20:0];
                8'h06: null_shift <= write_data[3:0];
                8'h07: source_ratio <= write_data[7:0];
                8'h08: line0 <= write_data[15:0];
                8'h09: line1 <= write_data[15:0];
                8'h0A: vscale <= write_data[15:0];
            endcase
        end
    end

    // Clear ERRORS at the edge that forms its readback
    // The clear masks the old count ahead of the increment, so its gates sit on
    // register-to-register paths and stay off the paths from s_axis_tvalid.
    // An error at the clearing edge is then counted on the cleared value.
    assign read_clear = read_valid & (read_address == 8'h10);
    assign errors_kept = errors & ~{16{read_clear}};

    // Count errors, saturating, and completed range cells, wrapping
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            errors <= '0;
            cells <= '0;
        end else begin
            errors <= errors_kept + {15'b0, error & (errors_kept != 16'hFFFF)};
            cells <= cells + {15'b0, cell_done};
        end
    end

    // Copy the cell registers at the start of a range cell
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_fft_scale <= 10'h3FF;
            cfg_hold_shift <= 5'd8;
            cfg_window0_start <= 10'd665;
            cfg_window1_start <= 10'd103;
            cfg_peak_min <= 21'd64;
            cfg_null_shift <= 4'd4;
            cfg_source_ratio <= 8'h40;
            cfg_line0 <= 16'hC6C0;
            cfg_line1 <= 16'h39C0;
            cfg_vscale <= 16'h1000;
            cfg_cell_number <= '0;
        end else if (copy_enable) begin
            cfg_fft_scale <= fft_scale;
            cfg_hold_shift <= hold_shift;
            cfg_window0_start <= window0_start;
            cfg_window1_start <= window1_start;
            cfg_peak_min <= peak_min;
            cfg_null_shift <= null_shift;
            cfg_source_ratio <= source_ratio;
            cfg_line0 <= line0;
            cfg_line1 <= line1;
            cfg_vscale <= vscale;
            cfg_cell_number <= cell_number;
        end
    end

    // Read any register, zero where unmapped
    always_comb begin
        case (read_address)
            8'h00: read_value = ID;
            8'h01: read_value = {22'b0, fft_scale};
            8'h02: read_value = {27'b0, hold_shift};
            8'h03: read_value = {22'b0, window0_start};
            8'h04: read_value = {22'b0, window1_start};
            8'h05: read_value = {11'b0, peak_min};
            8'h06: read_value = {28'b0, null_shift};
            8'h07: read_value = {24'b0, source_ratio};
            8'h08: read_value = {16'b0, line0};
            8'h09: read_value = {16'b0, line1};
            8'h0A: read_value = {16'b0, vscale};
            8'h10: read_value = {16'b0, errors};
            8'h11: read_value = {16'b0, cells};
            default: read_value = '0;
        endcase
    end

endmodule
