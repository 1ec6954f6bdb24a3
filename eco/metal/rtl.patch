--- a/rtl/bragg_ingest_registers.sv
+++ b/rtl/bragg_ingest_registers.sv
@@ -9,6 +9,7 @@
     input  logic [7:0]  write_address,
     input  logic [31:0] write_data,
     output logic        write_allowed,
+    input  logic        read_valid,
     input  logic [7:0]  read_address,
     output logic [31:0] read_value,
     input  logic        copy_enable,
@@ -28,7 +29,7 @@
     output logic [15:0] cfg_cell_number
 );
 
-    localparam logic [31:0] ID = {24'h425201, 8'(NUM_SOLVERS)};
+    localparam logic [31:0] ID = {24'h425202, 8'(NUM_SOLVERS)};
 
     // Live registers
     logic [9:0]  fft_scale;
@@ -44,6 +45,10 @@
     logic [15:0] errors;
     logic [15:0] cells;
 
+    // Read clear of ERRORS
+    logic        read_clear;
+    (* keep *) logic [15:0] errors_kept;
+
     assign write_allowed = (write_address >= 8'h01) & (write_address <= 8'h0A);
 
     // Write the live registers
@@ -75,13 +80,20 @@
         end
     end
 
+    // Clear ERRORS at the edge that forms its readback
+    // The clear is taken off the count's feedback ahead of the increment, not
+    // off the flip-flops' inputs, so that its gates stay off the paths from
+    // s_axis_tvalid. An error counted at the clearing edge then leaves one.
+    assign read_clear = read_valid & (read_address == 8'h10);
+    assign errors_kept = errors & ~{16{read_clear}};
+
     // Count errors, saturating, and completed range cells, wrapping
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             errors <= '0;
             cells <= '0;
         end else begin
-            errors <= errors + {15'b0, error & (errors != 16'hFFFF)};
+            errors <= errors_kept + {15'b0, error & (errors_kept != 16'hFFFF)};
             cells <= cells + {15'b0, cell_done};
         end
     end
--- a/rtl/bragg_ingest.sv
+++ b/rtl/bragg_ingest.sv
@@ -259,6 +259,7 @@
         .write_address(header_address),
         .write_data(s_axis_tdata[31:0]),
         .write_allowed(write_allowed),
+        .read_valid(readback_valid),
         .read_address(readback_address),
         .read_value(read_value),
         .copy_enable(start_accept & start_cell),
