// Bragg-line current extractor

module bragg #(
    parameter int NUM_SOLVERS = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [95:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    input  logic        s_axis_tlast,
    output logic        s_axis_tready,
    output logic        m_rec_valid,
    output logic [63:0] m_rec_data,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Internal reset
    logic reset_n;

    // Gated clocks
    logic ingest_clock;
    logic fft_clock;
    logic search_clock;
    logic spec_clock;
    logic cos_clock;
    logic hold_clock;
    logic pat_clock;

    // Clock enables
    logic ingest_clock_enable;
    logic fft_clock_enable;
    logic search_clock_enable;
    logic spec_clock_enable;
    logic cos_clock_enable;
    logic hold_clock_enable;
    logic pat_clock_enable;

    // Ingest and control handshake
    logic       ingest_axis_ready;
    logic       ingest_open;
    logic       ingest_busy;
    logic       interval_done;
    logic [1:0] interval_number;
    logic       cell_done;
    logic       table_flag;
    logic       readback_valid;
    logic [63:0] readback_data;

    // Cell copies of the registers
    logic [9:0]  cfg_fft_scale;
    logic [4:0]  cfg_hold_shift;
    logic [9:0]  cfg_window0_start;
    logic [9:0]  cfg_window1_start;
    logic [20:0] cfg_peak_min;
    logic [3:0]  cfg_null_shift;
    logic [7:0]  cfg_source_ratio;
    logic [15:0] cfg_line0;
    logic [15:0] cfg_line1;
    logic [15:0] cfg_vscale;
    logic [15:0] cfg_cell_number;

    // FFT and search handshake
    logic       fft_start;
    logic       fft_first_interval;
    logic       fft_busy;
    logic       fft_done;
    logic       fft_saturated;
    logic       hold_saturated;
    logic       search_start;
    logic       search_busy;
    logic [1:0] region_valid;
    logic [1:0] region_capped;
    logic [7:0] region_low0;
    logic [7:0] region_high0;
    logic [7:0] region_low1;
    logic [7:0] region_high1;

    // Solver feed and results
    logic                       slot_start;
    logic [NUM_SOLVERS-1:0]     bin_valid;
    logic [NUM_SOLVERS-1:0]     hold_load;
    logic                       pat_valid;
    logic [NUM_SOLVERS-1:0]     solver_clock_enable;
    logic [NUM_SOLVERS-1:0]     solver_busy;
    logic [NUM_SOLVERS-1:0]     result_valid;
    logic [2*NUM_SOLVERS-1:0]   result_sources;
    logic [9*NUM_SOLVERS-1:0]   result_bearing1;
    logic [9*NUM_SOLVERS-1:0]   result_bearing2;

    // Record requests
    logic       record_take;
    logic [1:0] record_solver;
    logic [9:0] record_bin;
    logic       record_window;
    logic       trailer_take;
    logic [8:0] record_count;

    // SPEC requests
    logic        ingest_spec_req_en;
    logic        ingest_spec_req_write;
    logic [9:0]  ingest_spec_req_addr;
    logic [31:0] ingest_spec_req_wdata0;
    logic [31:0] ingest_spec_req_wdata1;
    logic [31:0] ingest_spec_req_wdata2;
    logic        fft_spec_req_en;
    logic        fft_spec_req_write;
    logic [9:0]  fft_spec_req_addr;
    logic [31:0] fft_spec_req_wdata0;
    logic [31:0] fft_spec_req_wdata1;
    logic [31:0] fft_spec_req_wdata2;
    logic [31:0] spec_rdata0;
    logic [31:0] spec_rdata1;
    logic [31:0] spec_rdata2;

    // COS requests
    logic        ingest_cos_req_en;
    logic        ingest_cos_req_write;
    logic [7:0]  ingest_cos_req_addr;
    logic [31:0] ingest_cos_req_wdata;
    logic        fft_cos_req_en;
    logic [7:0]  fft_cos_req_addr;
    logic [31:0] cos_rdata;

    // HOLD requests
    logic        fft_hold_req_en;
    logic        fft_hold_req_write;
    logic [8:0]  fft_hold_req_addr;
    logic [63:0] fft_hold_req_wdata0;
    logic [63:0] fft_hold_req_wdata1;
    logic [63:0] fft_hold_req_wdata2;
    logic        search_hold_req_en;
    logic [8:0]  search_hold_req_addr;
    logic        control_hold_req_en;
    logic [8:0]  control_hold_req_addr;
    logic [63:0] hold_rdata0;
    logic [63:0] hold_rdata1;
    logic [63:0] hold_rdata2;

    // PAT requests
    logic        ingest_pat0_req_en;
    logic        ingest_pat1_req_en;
    logic        ingest_pat_req_write;
    logic [8:0]  ingest_pat_req_addr;
    logic [63:0] ingest_pat_wdata;
    logic        control_pat_req_en;
    logic [8:0]  control_pat_req_addr;
    logic [63:0] pat_rdata0;
    logic [63:0] pat_rdata1;

    // Reset synchronizer
    bragg_reset_sync u_reset_sync (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .reset_n(reset_n)
    );

    // Unit clock gates
    assign ingest_clock_enable = ingest_open | cell_done | ingest_busy;

    bragg_clock_gate u_ingest_gate (
        .clk(clk),
        .enable(ingest_clock_enable),
        .test_enable(scan_en),
        .gated_clock(ingest_clock)
    );

    // Check that the ingest gate is closed once ingest_open has been low for three cycles, cell_done aside.
    // Only the interval that lowered ingest_open can still be in the ingest, and it has left by then.
    ingest_gate_closed: assert property (@(posedge clk) disable iff (!reset_n || scan_en || test_mode)
        !(ingest_open || $past(ingest_open) || $past(ingest_open, 2) || cell_done) |-> !ingest_clock_enable);

    bragg_clock_gate u_fft_gate (
        .clk(clk),
        .enable(fft_clock_enable),
        .test_enable(scan_en),
        .gated_clock(fft_clock)
    );

    // Check that the FFT gate is closed while the FFT is idle with no start
    fft_gate_closed: assert property (@(posedge clk) disable iff (!reset_n || scan_en || test_mode)
        !(fft_start || fft_busy) |-> !fft_clock_enable);

    bragg_clock_gate u_search_gate (
        .clk(clk),
        .enable(search_clock_enable),
        .test_enable(scan_en),
        .gated_clock(search_clock)
    );

    // Check that the search gate is closed while the search is idle with no start
    search_gate_closed: assert property (@(posedge clk) disable iff (!reset_n || scan_en || test_mode)
        !(search_start || search_busy) |-> !search_clock_enable);

    // Memory clock gates
    bragg_clock_gate u_spec_gate (
        .clk(clk),
        .enable(spec_clock_enable),
        .test_enable(scan_en),
        .gated_clock(spec_clock)
    );

    // Check that the SPEC gate is closed while the ingest and the FFT are idle
    spec_gate_closed: assert property (@(posedge clk) disable iff (!reset_n || scan_en || test_mode)
        !(ingest_open || $past(ingest_open) || $past(ingest_open, 2) || cell_done || fft_start || fft_busy)
        |-> !spec_clock_enable);

    bragg_clock_gate u_cos_gate (
        .clk(clk),
        .enable(cos_clock_enable),
        .test_enable(scan_en),
        .gated_clock(cos_clock)
    );

    // Check that the COS gate is closed while the ingest and the FFT are idle
    cos_gate_closed: assert property (@(posedge clk) disable iff (!reset_n || scan_en || test_mode)
        !(ingest_open || $past(ingest_open) || $past(ingest_open, 2) || cell_done || fft_start || fft_busy)
        |-> !cos_clock_enable);

    bragg_clock_gate u_hold_gate (
        .clk(clk),
        .enable(hold_clock_enable),
        .test_enable(scan_en),
        .gated_clock(hold_clock)
    );

    // Check that the HOLD gate is closed while the FFT and the search are idle, outside slot cycles 0 to N + 1
    hold_gate_closed: assert property (@(posedge clk) disable iff (!reset_n || scan_en || test_mode)
        !(fft_start || fft_busy || search_start || search_busy
          || slot_start || $past(slot_start) || $past(slot_start, 2)
          || (NUM_SOLVERS > 1 && $past(slot_start, 3)) || (NUM_SOLVERS > 2 && $past(slot_start, 4)))
        |-> !hold_clock_enable);

    bragg_clock_gate u_pat_gate (
        .clk(clk),
        .enable(pat_clock_enable),
        .test_enable(scan_en),
        .gated_clock(pat_clock)
    );

    // Check that the PAT gate is closed while the ingest is idle, outside the pattern reads of a slot.
    // Control reads PAT every fourth cycle, so a read in the last four cycles marks the slot's read stream.
    pat_gate_closed: assert property (@(posedge clk) disable iff (!reset_n || scan_en || test_mode)
        !(ingest_open || $past(ingest_open) || $past(ingest_open, 2) || cell_done
          || control_pat_req_en || $past(control_pat_req_en) || $past(control_pat_req_en, 2) || $past(control_pat_req_en, 3))
        |-> !pat_clock_enable);

    // West handshake, gated by the pin reset
    assign s_axis_tready = ingest_axis_ready & rst_n;

    // Ingest
    bragg_ingest #(
        .NUM_SOLVERS(NUM_SOLVERS)
    ) u_ingest (
        .clk(ingest_clock),
        .rst_n(reset_n),
        .port_reset_n(rst_n),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tlast(s_axis_tlast),
        .axis_ready(ingest_axis_ready),
        .ingest_open(ingest_open),
        .busy(ingest_busy),
        .cell_start(),
        .interval_done(interval_done),
        .interval_number(interval_number),
        .cell_abort(),
        .cell_done(cell_done),
        .cfg_fft_scale(cfg_fft_scale),
        .cfg_hold_shift(cfg_hold_shift),
        .cfg_window0_start(cfg_window0_start),
        .cfg_window1_start(cfg_window1_start),
        .cfg_peak_min(cfg_peak_min),
        .cfg_null_shift(cfg_null_shift),
        .cfg_source_ratio(cfg_source_ratio),
        .cfg_line0(cfg_line0),
        .cfg_line1(cfg_line1),
        .cfg_vscale(cfg_vscale),
        .cfg_cell_number(cfg_cell_number),
        .table_flag(table_flag),
        .readback_valid(readback_valid),
        .readback_data(readback_data),
        .spec_req_en(ingest_spec_req_en),
        .spec_req_write(ingest_spec_req_write),
        .spec_req_addr(ingest_spec_req_addr),
        .spec_req_wdata0(ingest_spec_req_wdata0),
        .spec_req_wdata1(ingest_spec_req_wdata1),
        .spec_req_wdata2(ingest_spec_req_wdata2),
        .cos_req_en(ingest_cos_req_en),
        .cos_req_write(ingest_cos_req_write),
        .cos_req_addr(ingest_cos_req_addr),
        .cos_req_wdata(ingest_cos_req_wdata),
        .cos_rdata(cos_rdata),
        .pat0_req_en(ingest_pat0_req_en),
        .pat1_req_en(ingest_pat1_req_en),
        .pat_req_write(ingest_pat_req_write),
        .pat_req_addr(ingest_pat_req_addr),
        .pat_wdata(ingest_pat_wdata)
    );

    // FFT and accumulation
    bragg_fft u_fft (
        .clk(fft_clock),
        .rst_n(reset_n),
        .start(fft_start),
        .first_interval(fft_first_interval),
        .cfg_fft_scale(cfg_fft_scale),
        .cfg_hold_shift(cfg_hold_shift),
        .cfg_window0_start(cfg_window0_start),
        .cfg_window1_start(cfg_window1_start),
        .busy(fft_busy),
        .done(fft_done),
        .fft_saturated(fft_saturated),
        .hold_saturated(hold_saturated),
        .spec_req_en(fft_spec_req_en),
        .spec_req_write(fft_spec_req_write),
        .spec_req_addr(fft_spec_req_addr),
        .spec_req_wdata0(fft_spec_req_wdata0),
        .spec_req_wdata1(fft_spec_req_wdata1),
        .spec_req_wdata2(fft_spec_req_wdata2),
        .spec_rdata0(spec_rdata0),
        .spec_rdata1(spec_rdata1),
        .spec_rdata2(spec_rdata2),
        .cos_req_en(fft_cos_req_en),
        .cos_req_addr(fft_cos_req_addr),
        .cos_rdata(cos_rdata),
        .hold_req_en(fft_hold_req_en),
        .hold_req_write(fft_hold_req_write),
        .hold_req_addr(fft_hold_req_addr),
        .hold_req_wdata0(fft_hold_req_wdata0),
        .hold_req_wdata1(fft_hold_req_wdata1),
        .hold_req_wdata2(fft_hold_req_wdata2),
        .hold_rdata0(hold_rdata0),
        .hold_rdata1(hold_rdata1),
        .hold_rdata2(hold_rdata2)
    );

    // Bragg search
    bragg_search u_search (
        .clk(search_clock),
        .rst_n(reset_n),
        .start(search_start),
        .cfg_peak_min(cfg_peak_min),
        .cfg_null_shift(cfg_null_shift),
        .hold_req_en(search_hold_req_en),
        .hold_req_addr(search_hold_req_addr),
        .hold_rdata0(hold_rdata0),
        .busy(search_busy),
        .region_valid(region_valid),
        .region_capped(region_capped),
        .region_low0(region_low0),
        .region_high0(region_high0),
        .region_low1(region_low1),
        .region_high1(region_high1)
    );

    // Solvers, each on a gate of its own
    for (genvar i = 0; i < NUM_SOLVERS; i++) begin : g_solver
        logic solver_clock;

        bragg_clock_gate u_solver_gate (
            .clk(clk),
            .enable(solver_clock_enable[i]),
            .test_enable(scan_en),
            .gated_clock(solver_clock)
        );

        // Check that the solver gate is closed while the solver is idle with no slot start
        solver_gate_closed: assert property (@(posedge clk) disable iff (!reset_n || scan_en || test_mode)
            !(slot_start || solver_busy[i]) |-> !solver_clock_enable[i]);

        bragg_solver u_solver (
            .clk(solver_clock),
            .rst_n(reset_n),
            .test_enable(scan_en),
            .test_mode(test_mode),
            .slot_start(slot_start),
            .bin_valid(bin_valid[i]),
            .hold_load(hold_load[i]),
            .hold_word0(hold_rdata0),
            .hold_word1(hold_rdata1),
            .hold_word2(hold_rdata2),
            .pat_valid(pat_valid),
            .pat_word0(pat_rdata0),
            .pat_word1(pat_rdata1),
            .cfg_source_ratio(cfg_source_ratio),
            .busy(solver_busy[i]),
            .result_valid(result_valid[i]),
            .result_sources(result_sources[2*i +: 2]),
            .result_bearing1(result_bearing1[9*i +: 9]),
            .result_bearing2(result_bearing2[9*i +: 9])
        );
    end

    // Range-cell sequence and solver feed
    bragg_control #(
        .NUM_SOLVERS(NUM_SOLVERS)
    ) u_control (
        .clk(clk),
        .rst_n(reset_n),
        .interval_done(interval_done),
        .interval_number(interval_number),
        .ingest_open(ingest_open),
        .cell_done(cell_done),
        .ingest_clock_enable(ingest_clock_enable),
        .cfg_window0_start(cfg_window0_start),
        .cfg_window1_start(cfg_window1_start),
        .fft_start(fft_start),
        .fft_first_interval(fft_first_interval),
        .fft_busy(fft_busy),
        .fft_done(fft_done),
        .search_start(search_start),
        .search_busy(search_busy),
        .region_valid(region_valid),
        .region_low0(region_low0),
        .region_high0(region_high0),
        .region_low1(region_low1),
        .region_high1(region_high1),
        .hold_req_en(control_hold_req_en),
        .hold_req_addr(control_hold_req_addr),
        .pat_req_en(control_pat_req_en),
        .pat_req_addr(control_pat_req_addr),
        .slot_start(slot_start),
        .bin_valid(bin_valid),
        .hold_load(hold_load),
        .pat_valid(pat_valid),
        .solver_busy(solver_busy),
        .record_take(record_take),
        .record_solver(record_solver),
        .record_bin(record_bin),
        .record_window(record_window),
        .trailer_take(trailer_take),
        .record_count(record_count),
        .fft_clock_enable(fft_clock_enable),
        .search_clock_enable(search_clock_enable),
        .solver_clock_enable(solver_clock_enable),
        .spec_clock_enable(spec_clock_enable),
        .cos_clock_enable(cos_clock_enable),
        .hold_clock_enable(hold_clock_enable),
        .pat_clock_enable(pat_clock_enable)
    );

    // Records and readback
    bragg_output #(
        .NUM_SOLVERS(NUM_SOLVERS)
    ) u_output (
        .clk(clk),
        .rst_n(reset_n),
        .port_reset_n(rst_n),
        .record_take(record_take),
        .record_solver(record_solver),
        .record_bin(record_bin),
        .record_window(record_window),
        .trailer_take(trailer_take),
        .record_count(record_count),
        .result_valid(result_valid),
        .result_sources(result_sources),
        .result_bearing1(result_bearing1),
        .result_bearing2(result_bearing2),
        .cfg_line0(cfg_line0),
        .cfg_line1(cfg_line1),
        .cfg_vscale(cfg_vscale),
        .cfg_cell_number(cfg_cell_number),
        .table_flag(table_flag),
        .fft_saturated(fft_saturated),
        .hold_saturated(hold_saturated),
        .region_valid(region_valid),
        .region_capped(region_capped),
        .readback_valid(readback_valid),
        .readback_data(readback_data),
        .m_rec_valid(m_rec_valid),
        .m_rec_data(m_rec_data)
    );

    // Spectrum buffers, written by the ingest and the FFT
    bragg_sram_1024x32 u_spec0 (
        .clk(spec_clock),
        .rst_n(reset_n),
        .req_en(ingest_spec_req_en | fft_spec_req_en),
        .req_write(ingest_spec_req_write | fft_spec_req_write),
        .req_addr(ingest_spec_req_addr | fft_spec_req_addr),
        .req_wdata(ingest_spec_req_wdata0 | fft_spec_req_wdata0),
        .rdata(spec_rdata0)
    );

    bragg_sram_1024x32 u_spec1 (
        .clk(spec_clock),
        .rst_n(reset_n),
        .req_en(ingest_spec_req_en | fft_spec_req_en),
        .req_write(ingest_spec_req_write | fft_spec_req_write),
        .req_addr(ingest_spec_req_addr | fft_spec_req_addr),
        .req_wdata(ingest_spec_req_wdata1 | fft_spec_req_wdata1),
        .rdata(spec_rdata1)
    );

    bragg_sram_1024x32 u_spec2 (
        .clk(spec_clock),
        .rst_n(reset_n),
        .req_en(ingest_spec_req_en | fft_spec_req_en),
        .req_write(ingest_spec_req_write | fft_spec_req_write),
        .req_addr(ingest_spec_req_addr | fft_spec_req_addr),
        .req_wdata(ingest_spec_req_wdata2 | fft_spec_req_wdata2),
        .rdata(spec_rdata2)
    );

    // Cosine table, loaded and read by the ingest, read by the FFT
    bragg_sram_256x32 u_cos (
        .clk(cos_clock),
        .rst_n(reset_n),
        .req_en(ingest_cos_req_en | fft_cos_req_en),
        .req_write(ingest_cos_req_write),
        .req_addr(ingest_cos_req_addr | fft_cos_req_addr),
        .req_wdata(ingest_cos_req_wdata),
        .rdata(cos_rdata)
    );

    // Holding buffers, written by the accumulation, read by the search and control
    bragg_sram_512x64 u_hold0 (
        .clk(hold_clock),
        .rst_n(reset_n),
        .req_en(fft_hold_req_en | search_hold_req_en | control_hold_req_en),
        .req_write(fft_hold_req_write),
        .req_addr(fft_hold_req_addr | search_hold_req_addr | control_hold_req_addr),
        .req_wdata(fft_hold_req_wdata0),
        .rdata(hold_rdata0)
    );

    bragg_sram_512x64 u_hold1 (
        .clk(hold_clock),
        .rst_n(reset_n),
        .req_en(fft_hold_req_en | control_hold_req_en),
        .req_write(fft_hold_req_write),
        .req_addr(fft_hold_req_addr | control_hold_req_addr),
        .req_wdata(fft_hold_req_wdata1),
        .rdata(hold_rdata1)
    );

    bragg_sram_512x64 u_hold2 (
        .clk(hold_clock),
        .rst_n(reset_n),
        .req_en(fft_hold_req_en | control_hold_req_en),
        .req_write(fft_hold_req_write),
        .req_addr(fft_hold_req_addr | control_hold_req_addr),
        .req_wdata(fft_hold_req_wdata2),
        .rdata(hold_rdata2)
    );

    // Pattern tables, loaded by the ingest, read by control
    bragg_sram_512x64 u_pat0 (
        .clk(pat_clock),
        .rst_n(reset_n),
        .req_en(ingest_pat0_req_en | control_pat_req_en),
        .req_write(ingest_pat_req_write),
        .req_addr(ingest_pat_req_addr | control_pat_req_addr),
        .req_wdata(ingest_pat_wdata),
        .rdata(pat_rdata0)
    );

    bragg_sram_512x64 u_pat1 (
        .clk(pat_clock),
        .rst_n(reset_n),
        .req_en(ingest_pat1_req_en | control_pat_req_en),
        .req_write(ingest_pat_req_write),
        .req_addr(ingest_pat_req_addr | control_pat_req_addr),
        .req_wdata(ingest_pat_wdata),
        .rdata(pat_rdata1)
    );

    // Scan chains are stitched after placement
    assign scan_out = '0;

    // Check that the users of a memory never meet
    always_ff @(posedge clk) begin
        if (reset_n) begin
            assert (!(ingest_spec_req_en && fft_spec_req_en));
            assert (!(ingest_cos_req_en && fft_cos_req_en));
            assert (!(fft_hold_req_en && search_hold_req_en));
            assert (!(fft_hold_req_en && control_hold_req_en));
            assert (!(search_hold_req_en && control_hold_req_en));
            assert (!(ingest_pat0_req_en && control_pat_req_en));
            assert (!(ingest_pat1_req_en && control_pat_req_en));
        end
    end

endmodule
