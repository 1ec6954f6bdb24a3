// Bragg extractor top-level testbench

module bragg_tb;

  localparam int StimDepth = 8192;
  localparam int BeatDepth = 65536;
  localparam int RecordDepth = 4096;
  localparam int ReadbackLimit = 16;
  localparam int ErrorLimit = 8;

  // Trailer latency L of the instantiated solver count
  localparam int NumSolvers = 2;
  localparam longint TrailerLatency = 35_712 + 4_096 * ((256 + NumSolvers - 1) / NumSolvers);

  // Stimulus entry kinds
  localparam logic [3:0] KindBeat = 4'd0;
  localparam logic [3:0] KindBlock = 4'd1;
  localparam logic [3:0] KindIdle = 4'd2;
  localparam logic [3:0] KindReset = 4'd3;
  localparam logic [3:0] KindRepeat = 4'd4;
  localparam logic [3:0] KindEnd = 4'd15;

  // Stimulus flags
  localparam int FlagLast = 0;
  localparam int FlagCellStart = 1;
  localparam int FlagRead = 2;
  localparam int FlagReference = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [95:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic m_rec_valid;
  logic [63:0] m_rec_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  bragg dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_rec_valid(m_rec_valid),
    .m_rec_data(m_rec_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [127:0] stimulus [StimDepth];
  logic [95:0] beats [BeatDepth];
  logic [95:0] expected [RecordDepth];

  string test_name;
  real period_ns = 9.765625;
  bit trace = 1'b0;

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Cycle state, sampled at the falling edge and acted on at the next rising edge
  longint unsigned cycle = 0;
  logic cycle_handshake = 1'b0;
  logic handshake_seen = 1'b0;
  logic [3:0] cycle_flags = '0;
  logic [95:0] cycle_tdata = '0;
  logic cycle_tlast = 1'b0;
  logic cycle_record = 1'b0;
  logic [63:0] cycle_data = '0;
  logic previous_ready = 1'b0;
  logic [3:0] beat_flags = '0;
  logic rst_sampled = 1'b1;
  logic reset_scheduled = 1'b0;
  logic reset_seen = 1'b0;
  longint unsigned release_edge = 0;
  logic released_once = 1'b0;

  int errors = 0;
  int record_count = 0;
  int expected_count = 0;
  int trailer_count = 0;
  longint unsigned watchdog = 64'd4_000_000;
  longint unsigned reference_edge = 0;
  logic reference_valid = 1'b0;
  longint unsigned cell_start_edge = 0;
  longint unsigned worst_cell_cycles = 0;
  longint worst_latency = 0;
  int first_access_edge = 0;
  longint unsigned read_edges [$];
  logic await_access = 1'b0;

  task automatic fail(input string message);
    $display("BENCH FAIL test=%s cycle %0d: %s", test_name, cycle, message);
    errors++;
    if (errors >= ErrorLimit) begin
      $display("BENCH FAIL test=%s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  function automatic string describe(input logic [63:0] word);
    case (word[63:60])
      4'h1: return $sformatf("bin w%0d k=%0d two=%0d v=%0d b1=%0d b2=%0d", word[59], word[57:48], word[58],
                             $signed(word[47:32]), word[31:23], word[22:14]);
      4'h2: return $sformatf("trailer cell=%0d count=%0d none=%b capped=%b sat=%b%b table=%b", word[59:44], word[43:35],
                             word[34:33], word[32:31], word[30], word[29], word[28]);
      4'h3: return $sformatf("readback addr=%02h value=%08h", word[59:52], word[31:0]);
      default: return $sformatf("unknown type %0h", word[63:60]);
    endcase
  endfunction

  // Sample the cycle's values at the falling edge
  always @(negedge clk) begin
    cycle_handshake = s_axis_tvalid && s_axis_tready;
    cycle_flags = beat_flags;
    cycle_tdata = s_axis_tdata;
    cycle_tlast = s_axis_tlast;
    cycle_record = m_rec_valid;
    cycle_data = m_rec_data;

    // Reset gating of both handshake ports
    if (!rst_n && s_axis_tready)
      fail("s_axis_tready high while rst_n is low");
    if (!rst_sampled && m_rec_valid)
      fail("m_rec_valid high after an edge that sampled rst_n low");
    if (released_once && !m_rec_valid && m_rec_data != '0)
      fail($sformatf("m_rec_data is %h with m_rec_valid low", m_rec_data));
    if (reset_seen && rst_n && !test_mode && cycle <= release_edge + 1 && s_axis_tready)
      fail($sformatf("s_axis_tready high %0d cycles after rst_n rose, before the internal reset released",
                     cycle - release_edge));
    if (reset_seen && rst_n && cycle <= release_edge + 2 && m_rec_valid)
      fail("m_rec_valid high before the internal reset released");

    // One beat every second cycle
    if (s_axis_tready && previous_ready)
      fail("s_axis_tready high in two consecutive cycles");
    previous_ready = s_axis_tready;

    // No unknown outputs once reset has acted
    if (released_once && cycle > release_edge + 2) begin
      assert (!$isunknown({s_axis_tready, m_rec_valid, scan_out}))
        else fail("unknown value on s_axis_tready, m_rec_valid or scan_out");
      assert (!m_rec_valid || !$isunknown(m_rec_data))
        else fail("unknown value on m_rec_data with m_rec_valid high");
    end
  end

  // Act on the cycle that ends at this edge
  always @(posedge clk) begin
    cycle = cycle + 1;
    rst_sampled = rst_n;
    handshake_seen = cycle_handshake;
    if (!rst_n) begin
      reset_scheduled = 1'b0;
      reset_seen = 1'b1;
      release_edge = cycle;
    end

    if (trace && cycle_handshake)
      $display("bench: cycle %0d beat %h last %b flags %b", cycle, cycle_tdata, cycle_tlast, cycle_flags);
    if (trace && cycle_record)
      $display("bench: cycle %0d record %h", cycle, cycle_data);

    if (cycle_handshake) begin
      if (reset_scheduled)
        fail("beat accepted between the scheduled reset and its assertion");
      if (await_access) begin
        await_access = 1'b0;
        $display("bench: first beat after reset transferred at edge %0d after the last edge with rst_n low",
                 cycle - release_edge);
        if (first_access_edge != 0 && cycle - release_edge != longint'(first_access_edge))
          fail($sformatf("first beat after reset taken at edge %0d after the last edge with rst_n low, expected %0d",
                         cycle - release_edge, first_access_edge));
      end
      if (cycle_flags[FlagCellStart]) begin
        cell_start_edge = cycle;
        $display("bench: range cell started at cycle %0d", cycle);
      end
      if (cycle_flags[FlagRead])
        read_edges.push_back(cycle);
      if (cycle_flags[FlagReference]) begin
        reference_edge = cycle;
        reference_valid = 1'b1;
      end
    end

    if (cycle_record)
      check_record(cycle_data);

    if (cycle > watchdog) begin
      fail($sformatf("watchdog: %0d of %0d records after %0d cycles", record_count, expected_count, cycle));
      $finish;
    end
  end

  task automatic check_record(input logic [63:0] word);
    logic [95:0] entry;
    longint unsigned offset;
    if (record_count >= expected_count) begin
      fail($sformatf("record %0d not expected: %h (%s)", record_count, word, describe(word)));
      record_count++;
      return;
    end
    entry = expected[record_count];
    if (word !== entry[63:0])
      fail($sformatf("record %0d is %h (%s), expected %h (%s)", record_count, word, describe(word), entry[63:0],
                     describe(entry[63:0])));

    // Exact edge of a bin record after the last beat of interval 3
    if (entry[84] && entry[63:60] != 4'h2) begin
      offset = cycle - reference_edge;
      if (!reference_valid || offset != longint'(entry[83:64]))
        fail($sformatf("record %0d (%s) left %0d cycles after the last beat, expected %0d", record_count,
                       describe(word), offset, entry[83:64]));
    end

    // Readback bound and order
    if (word[63:60] == 4'h3) begin
      if (read_edges.size() == 0)
        fail($sformatf("readback %h without an outstanding read", word));
      else if (cycle - read_edges[0] > ReadbackLimit)
        fail($sformatf("readback %h left %0d cycles after its read header, limit %0d", word, cycle - read_edges[0],
                       ReadbackLimit));
      if (read_edges.size() != 0)
        void'(read_edges.pop_front());
    end

    // Trailer latency, cell length and progress
    if (word[63:60] == 4'h2) begin
      check_latency();
      trailer_count++;
      if (cycle - cell_start_edge > worst_cell_cycles)
        worst_cell_cycles = cycle - cell_start_edge;
      $display("bench: trailer %0d at cycle %0d, %0d records, range cell %0d cycles, latency %0d cycles (%s)",
               trailer_count, cycle, record_count + 1, cycle - cell_start_edge, cycle - reference_edge, describe(word));
    end
    record_count++;
  endtask

  function automatic longint distance_from_latency(input longint latency);
    return latency > TrailerLatency ? latency - TrailerLatency : TrailerLatency - latency;
  endfunction

  // Check the trailer edge and keep the latency furthest from L
  task automatic check_latency();
    longint latency;
    if (!reference_valid) begin
      fail("trailer without a last beat of interval 3 before it");
      return;
    end
    latency = longint'(cycle - reference_edge);
    if (latency != TrailerLatency)
      fail($sformatf("trailer left %0d cycles after the last beat of interval 3, expected exactly %0d", latency,
                     TrailerLatency));
    if (trailer_count == 0 || distance_from_latency(latency) > distance_from_latency(worst_latency))
      worst_latency = latency;
    reference_valid = 1'b0;
  endtask

  // Change inputs a quarter period after the rising edge, so that no gated clock sees them change at its edge
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // Count the cycles from the release of a reset to the first ready
  task automatic reset_to_ready(input logic bypass, output int cycles);
    s_axis_tvalid = 1'b0;
    test_mode = bypass;
    rst_n = 1'b0;
    repeat (8) next_cycle();
    rst_n = 1'b1;
    cycles = 0;
    while (!s_axis_tready && cycles < 64) begin
      next_cycle();
      cycles++;
    end
    test_mode = 1'b0;
    repeat (4) next_cycle();
  endtask

  // Check that test mode resets the registers from rst_n directly
  // The two stages of the reset synchronizer are bypassed, so ready comes
  // exactly two cycles earlier than after a reset in operation.
  task automatic check_test_mode_reset();
    int normal_cycles;
    int bypass_cycles;
    reset_to_ready(1'b0, normal_cycles);
    reset_to_ready(1'b1, bypass_cycles);
    $display("bench: ready %0d cycles after a reset in operation, %0d in test mode", normal_cycles, bypass_cycles);
    if (normal_cycles >= 64 || bypass_cycles != normal_cycles - 2)
      fail($sformatf("test mode reset: ready after %0d cycles, expected %0d", bypass_cycles, normal_cycles - 2));
  endtask

  // Present one beat and wait for its transfer
  task automatic send(input logic [95:0] data, input logic last, input logic [3:0] flags);
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    beat_flags = flags;
    do next_cycle(); while (!handshake_seen);
    s_axis_tvalid = 1'b0;
    beat_flags = '0;
  endtask

  task automatic idle(input int cycles);
    s_axis_tvalid = 1'b0;
    repeat (cycles) next_cycle();
  endtask

  // Drive rst_n low after the given number of edges and hold it for length cycles
  task automatic schedule_reset(input int delay, input int length, input int access_edge);
    reset_scheduled = 1'b1;
    first_access_edge = access_edge;
    fork
      begin
        repeat (delay) next_cycle();
        if (m_rec_valid)
          $display("bench: rst_n falls with record %h (%s) on the port", m_rec_data, describe(m_rec_data));
        rst_n = 1'b0;
        $display("bench: rst_n low after cycle %0d for %0d cycles", cycle, length);
        repeat (length) next_cycle();
        rst_n = 1'b1;
        await_access = 1'b1;
      end
    join_none
  endtask

  task automatic send_block(input logic [127:0] entry);
    int count = int'(entry[119:96]);
    int base = int'(entry[31:0]);
    int gap = int'(entry[47:32]);
    int pause = int'(entry[63:48]);
    for (int i = 0; i < count; i++) begin
      if (gap != 0 && i % gap == gap - 1)
        idle(pause == 0 ? 1 : pause);
      if (i == count - 1)
        send(beats[base + i], entry[120 + FlagLast], entry[123:120]);
      else
        send(beats[base + i], 1'b0, 4'b0000);
    end
  endtask

  task automatic drive();
    logic [127:0] entry;
    for (int pc = 0; pc < StimDepth; pc++) begin
      entry = stimulus[pc];
      case (entry[127:124])
        KindBeat: begin
          idle(int'(entry[119:96]));
          send(entry[95:0], entry[120 + FlagLast], entry[123:120]);
        end
        KindBlock: send_block(entry);
        KindIdle: idle(int'(entry[119:96]));
        KindReset: schedule_reset(int'(entry[119:96]), int'(entry[7:0]), int'(entry[15:8]));
        KindRepeat:
          for (int i = 0; i < int'(entry[119:96]); i++)
            send(entry[95:0], entry[120 + FlagLast], entry[123:120]);
        KindEnd: begin
          s_axis_tvalid = 1'b0;
          return;
        end
        default: begin
          fail($sformatf("stimulus entry %0d has unknown kind %0h", pc, entry[127:124]));
          return;
        end
      endcase
    end
    fail("stimulus has no end entry");
  endtask

  // Load the case and run it
  initial begin
    string stim_file;
    string record_file;
    string case_folder;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    trace = $test$plusargs("trace");
    // A patched design brings its own cases
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases/";
    stim_file = {case_folder, test_name, ".stim"};
    record_file = {case_folder, test_name, ".rec"};
    for (int i = 0; i < StimDepth; i++)
      stimulus[i] = {KindEnd, 124'd0};
    for (int i = 0; i < RecordDepth; i++)
      expected[i] = {32'hFFFF_FFFF, 64'd0};
    $readmemh({case_folder, "beats.hex"}, beats);
    $readmemh(stim_file, stimulus);
    $readmemh(record_file, expected);
    while (expected_count < RecordDepth && expected[expected_count][95:64] != 32'hFFFF_FFFF)
      expected_count++;
    for (int i = 0; i < StimDepth; i++)
      if (stimulus[i][127:124] == KindEnd) begin
        watchdog = longint'(stimulus[i][119:96]) * 64;
        break;
      end
    $display("bench: test=%s, %0d records expected, watchdog %0d cycles, period %0.6f ns", test_name, expected_count,
             watchdog, period_ns);

    // Power-up reset
    #(period_ns / 4.0);
    rst_n = 1'b0;
    repeat (8) next_cycle();
    rst_n = 1'b1;
    await_access = 1'b1;
    next_cycle();
    released_once = 1'b1;

    drive();
    $display("bench: stimulus done at cycle %0d, %0d of %0d records", cycle, record_count, expected_count);

    // Wait for the records, then for strays
    while (record_count < expected_count)
      next_cycle();
    repeat (256) next_cycle();
    if (test_name == "configuration")
      check_test_mode_reset();
    if (read_edges.size() != 0)
      fail($sformatf("%0d register reads were not answered", read_edges.size()));
    if (trailer_count != 0) begin
      $display("FIGURE range_cell_cycles %0d", worst_cell_cycles);
      $display("FIGURE trailer_latency_cycles %0d", worst_latency);
    end
    $display("bench: %0d records, %0d trailers, %0d cycles", record_count, trailer_count, cycle);
    if (errors != 0)
      $display("BENCH FAIL test=%s: %0d errors", test_name, errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
