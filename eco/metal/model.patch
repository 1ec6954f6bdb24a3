--- a/model/bragg/top.py
+++ b/model/bragg/top.py
@@ -33,7 +33,7 @@
 
 def registers(num_solvers):
     return {
-        0x00: Register("ID", 32, 0x4252_0100 | num_solvers, False, False),
+        0x00: Register("ID", 32, 0x4252_0200 | num_solvers, False, False),
         0x01: Register("FFT_SCALE", 10, 0x3FF, True, True),
         0x02: Register("HOLD_SHIFT", 5, 8, True, True),
         0x03: Register("WINDOW0_START", 10, 665, True, True),
@@ -235,6 +235,10 @@
         outcome.records.append(Record(output.readback_record(address, value)))
         outcome.events.add("read")
 
+        # clear ERRORS once read, since no beat is accepted before its clearing edge
+        if address == ADDRESS["ERRORS"]:
+            self.live[address] = 0
+
     def table_header(self, word, last):
         table = (word >> 72) & 3
         if table not in TABLE_DEPTH or last:
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -724,12 +724,12 @@
 
     # ERRORS saturates
     run.repeat(0xDEAD_BEEF_0000_0000_0000_0000, 65_540)
+    expect(run.block.errors == 0xFFFF, "ERRORS must saturate")
     run.read("ERRORS")
     run.write("HOLD_SHIFT", 17)
     run.read("HOLD_SHIFT", gap=5)
     run.read("ERRORS")
     run.finish()
-    expect(run.block.errors == 0xFFFF, "ERRORS must saturate")
 
 
 def dynamic_range(cases):
@@ -847,8 +847,8 @@
     run.reset(ACCUMULATION_RESET, keep_block=cases.spoil == "accumulation")
     run.interval(scene, 2, number=304)
     run.interval(scene, 3, number=304)
-    run.read("ERRORS")
     expect(cases.spoil or run.block.errors == 2, "reset: intervals 2 and 3 of the abandoned cell must be discarded")
+    run.read("ERRORS")
 
     # in the cycle in which a bin record of solver 0 is on the port; a table load waits at the input
     run.configure(settings)
@@ -1222,6 +1222,73 @@
     run.read("CELLS")
 
 
+def clearing(cases):
+    run = cases.new_run("clearing")
+    malformed = 0xDEAD_BEEF_0000_0000_0000_0000
+    read_errors = top.header(top.TYPE_READ, address=ADDRESS["ERRORS"])
+    run.read("ID")
+    run.read("ERRORS")
+
+    # two reads in a row, the second at full rate
+    for _ in range(3):
+        run.beat(malformed)
+    run.read("ERRORS")
+    run.read("ERRORS")
+
+    # an error just before the read and at the first edge after its clear
+    run.beat(malformed)
+    run.read("ERRORS")
+    run.beat(malformed)
+    run.read("ERRORS")
+    run.read("ERRORS")
+
+    # reads of other registers leave ERRORS alone
+    run.beat(malformed)
+    run.beat(malformed)
+    for name in ("CELLS", "ID", "VSCALE"):
+        run.read(name)
+    run.beat(top.header(top.TYPE_READ, address=0x12))
+    run.beat(top.header(top.TYPE_READ, address=0x90))
+    run.read("ERRORS")
+
+    # a read with s_axis_tlast low is an error of its own and clears nothing
+    run.beat(malformed)
+    run.beat(read_errors, last=False)
+    run.beat(read_errors, last=True)
+    run.read("ERRORS")
+    run.read("ERRORS", gap=4)
+    run.read("ERRORS")
+
+    # a saturated count, read, then counted again from zero
+    run.repeat(malformed, 65_536)
+    expect(run.block.errors == 0xFFFF, "clearing: ERRORS must saturate")
+    run.read("ERRORS")
+    run.beat(malformed)
+    run.read("ERRORS")
+
+    # resets at the clearing edge of a read of ERRORS, with its readback on the port, and after it left
+    # The beat after a reset must wait at the input, so a later reset follows idle cycles rather than a delay.
+    for idle, delay in ((0, 0), (0, READBACK_EDGE - 1), (READBACK_EDGE, 0)):
+        run.beat(malformed)
+        run.beat(malformed)
+        run.read("ERRORS")
+        if idle:
+            run.idle(idle)
+        run.reset(delay)
+        run.read("ERRORS")
+        run.read("ERRORS")
+
+    # an error as the first access after a reset, then the ID
+    run.idle(4)
+    run.reset(0)
+    run.beat(malformed)
+    run.read("ERRORS")
+    run.read("ID")
+    run.read("ERRORS")
+    run.finish()
+    expect(run.block.errors == 0, "clearing: ERRORS must end cleared")
+
+
 def write_bad_record(runs, folder):
     """The configuration run with one wrong bit in its sixth record, which the testbench must reject."""
     run = next(run for run in runs if run.name == "configuration")
@@ -1244,8 +1311,8 @@
     "lines": lines,
 }
 
-# Revision B adds its shaped scan curves
-REVISION_RUNS = {"a": RUNS, "b": dict(RUNS, plateaus=plateaus)}
+# Revision B adds its shaped scan curves, and metal revision 2 the read clear of ERRORS
+REVISION_RUNS = {"a": dict(RUNS, clearing=clearing), "b": dict(RUNS, plateaus=plateaus, clearing=clearing)}
 
 
 def cases_folder(revision):
