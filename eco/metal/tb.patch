--- a/tb/bragg_tb.sv
+++ b/tb/bragg_tb.sv
@@ -26,6 +26,16 @@
   localparam int FlagRead = 2;
   localparam int FlagReference = 3;
 
+  // Directed run of the metal revision's registers
+  localparam string DirectedTest = "clear_on_read";
+  localparam longint unsigned DirectedWatchdog = 400_000;
+  localparam logic [31:0] IdValue = 32'h4252_0200 | NumSolvers;
+  localparam logic [7:0] AddressId = 8'h00;
+  localparam logic [7:0] AddressErrors = 8'h10;
+  localparam int ResetCycles = 8;
+  localparam int FirstAccessEdge = 4;
+  localparam int ErrorsPastFull = 65_537;
+
   logic clk = 1'b0;
   logic rst_n = 1'b1;
   logic [95:0] s_axis_tdata = '0;
@@ -98,6 +108,9 @@
   int first_access_edge = 0;
   longint unsigned read_edges [$];
   logic await_access = 1'b0;
+  logic directed = 1'b0;
+  string case_name = "";
+  string record_notes [RecordDepth];
 
   task automatic fail(input string message);
     $display("BENCH FAIL test=%s cycle %0d: %s", test_name, cycle, message);
@@ -213,8 +226,8 @@
     end
     entry = expected[record_count];
     if (word !== entry[63:0])
-      fail($sformatf("record %0d is %h (%s), expected %h (%s)", record_count, word, describe(word), entry[63:0],
-                     describe(entry[63:0])));
+      fail($sformatf("record %0d is %h (%s), expected %h (%s)%s", record_count, word, describe(word), entry[63:0],
+                     describe(entry[63:0]), record_notes[record_count]));
 
     // Exact edge of a bin record after the last beat of interval 3
     if (entry[84] && entry[63:60] != 4'h2) begin
@@ -379,6 +392,122 @@
     fail("stimulus has no end entry");
   endtask
 
+  // Header of a register packet
+  function automatic logic [95:0] register_header(input logic [3:0] kind, input logic [7:0] address,
+                                                  input logic [31:0] data);
+    return {16'hB7A6, kind, 4'h0, address, 16'h0000, 16'h4A5C, data};
+  endfunction
+
+  task automatic start_case(input string name);
+    case_name = name;
+    $display("bench: case %s at cycle %0d", name, cycle);
+  endtask
+
+  // Expect the readback of a read, then send the read
+  task automatic read_register(input logic [7:0] address, input logic [31:0] value, input string note);
+    expected[expected_count] = {32'h0, 4'h3, address, 20'h0, value};
+    record_notes[expected_count] = $sformatf(" in case %s: %s", case_name, note);
+    expected_count++;
+    send(register_header(4'd2, address, 32'h0), 1'b1, 4'(1 << FlagRead));
+  endtask
+
+  // Send a read whose readback a reset will cut off
+  task automatic read_lost(input logic [7:0] address);
+    send(register_header(4'd2, address, 32'h0), 1'b1, 4'b0000);
+  endtask
+
+  // Send beats without markers, each a malformed packet of its own
+  task automatic send_malformed(input int count);
+    for (int i = 0; i < count; i++)
+      send(96'h0123_4567_89AB_CDEF_0000_0000, 1'b1, 4'b0000);
+  endtask
+
+  // Check that the last beat followed the read two edges later, the earliest edge that can take it
+  task automatic check_next_edge(input longint unsigned read_edge);
+    if (cycle - read_edge != 2)
+      fail($sformatf("in case %s the beat after the read was taken %0d edges after it, expected 2", case_name,
+                     cycle - read_edge));
+  endtask
+
+  // Read clear of ERRORS and the ID of metal revision 2
+  task automatic clear_on_read();
+    longint unsigned read_edge;
+    logic [7:0] address;
+
+    // Revision in ID
+    start_case("ID");
+    read_register(AddressId, IdValue, "ID must read 2 in bits [15:8]");
+
+    // Two reads in a row
+    start_case("two reads of ERRORS in a row");
+    send_malformed(3);
+    read_register(AddressErrors, 32'd3, "the first read must answer the count");
+    read_register(AddressErrors, 32'd0, "the second read must find the count cleared by the first");
+
+    // Reads of the addresses one bit from ERRORS, and a write of ERRORS, leave the count
+    start_case("other accesses");
+    send_malformed(2);
+    for (int bit_index = 0; bit_index < 8; bit_index++) begin
+      address = AddressErrors ^ (8'd1 << bit_index);
+      read_register(address, address == AddressId ? IdValue : 32'h0, $sformatf("a read of address %02h", address));
+    end
+    send(register_header(4'd1, AddressErrors, 32'hFFFF_FFFF), 1'b1, 4'b0000);
+    read_register(AddressErrors, 32'd3,
+                  "reads of other addresses must not clear ERRORS, and a write of it counts one and clears nothing");
+
+    // Malformed packets at the last edge before the read and the first edge after it
+    start_case("errors beside the clearing edge");
+    send_malformed(1);
+    read_register(AddressErrors, 32'd1, "a malformed packet two edges before the read must be in its answer");
+    read_edge = cycle;
+    send_malformed(1);
+    check_next_edge(read_edge);
+    read_register(AddressErrors, 32'd1, "a malformed packet two edges after the read must survive its clear");
+    read_register(AddressErrors, 32'd0, "the count must be cleared again");
+
+    // A read that is not executed counts one and clears nothing
+    start_case("read with s_axis_tlast low");
+    send_malformed(2);
+    send(register_header(4'd2, AddressErrors, 32'h0), 1'b0, 4'b0000);
+    send(register_header(4'd2, AddressErrors, 32'h0), 1'b1, 4'b0000);
+    read_register(AddressErrors, 32'd3, "a read with s_axis_tlast low and the rest of its packet must clear nothing");
+
+    // Reset falling after the clearing edge with the readback on the port, then a read as the first access
+    start_case("reset with the readback on the port");
+    send_malformed(4);
+    read_register(AddressErrors, 32'd4, "the readback on the port as rst_n falls must be delivered");
+    schedule_reset(1, ResetCycles, FirstAccessEdge);
+    read_register(AddressErrors, 32'd0, "the first access after the reset must find ERRORS cleared");
+    send_malformed(1);
+    read_register(AddressErrors, 32'd1, "the count must start again from zero after the reset");
+
+    // Reset falling before the clearing edge, then a malformed packet as the first access
+    start_case("reset before the clearing edge");
+    send_malformed(4);
+    read_lost(AddressErrors);
+    schedule_reset(0, ResetCycles, FirstAccessEdge);
+    send_malformed(1);
+    read_register(AddressErrors, 32'd1, "a malformed packet in the first cycle after the reset must count one");
+
+    // Reset falling after the readback's edge, so that the readback is delivered
+    start_case("reset after the readback's edge");
+    send_malformed(5);
+    read_register(AddressErrors, 32'd5, "the readback at the last edge before the reset must be delivered");
+    schedule_reset(2, ResetCycles, FirstAccessEdge);
+    idle(2);
+    read_register(AddressErrors, 32'd0, "the first access after the reset must find ERRORS cleared");
+
+    // Saturated count, cleared by a read
+    start_case("saturated count");
+    send_malformed(ErrorsPastFull);
+    read_register(AddressErrors, 32'hFFFF, $sformatf("the count must stop at 0xFFFF after %0d errors", ErrorsPastFull));
+    read_edge = cycle;
+    send_malformed(1);
+    check_next_edge(read_edge);
+    read_register(AddressErrors, 32'd1, "a read must clear the saturated count, and keep the error after it");
+    read_register(AddressErrors, 32'd0, "the count must be cleared again");
+  endtask
+
   // Load the case and run it
   initial begin
     string stim_file;
@@ -398,9 +527,14 @@
       stimulus[i] = {KindEnd, 124'd0};
     for (int i = 0; i < RecordDepth; i++)
       expected[i] = {32'hFFFF_FFFF, 64'd0};
-    $readmemh({case_folder, "beats.hex"}, beats);
-    $readmemh(stim_file, stimulus);
-    $readmemh(record_file, expected);
+
+    // The directed run makes its own stimulus and expectations
+    directed = test_name == DirectedTest;
+    if (!directed) begin
+      $readmemh({case_folder, "beats.hex"}, beats);
+      $readmemh(stim_file, stimulus);
+      $readmemh(record_file, expected);
+    end
     while (expected_count < RecordDepth && expected[expected_count][95:64] != 32'hFFFF_FFFF)
       expected_count++;
     for (int i = 0; i < StimDepth; i++)
@@ -408,6 +542,8 @@
         watchdog = longint'(stimulus[i][119:96]) * 64;
         break;
       end
+    if (directed)
+      watchdog = DirectedWatchdog;
     $display("bench: test=%s, %0d records expected, watchdog %0d cycles, period %0.6f ns", test_name, expected_count,
              watchdog, period_ns);
 
@@ -420,7 +556,10 @@
     next_cycle();
     released_once = 1'b1;
 
-    drive();
+    if (directed)
+      clear_on_read();
+    else
+      drive();
     $display("bench: stimulus done at cycle %0d, %0d of %0d records", cycle, record_count, expected_count);
 
     // Wait for the records, then for strays
