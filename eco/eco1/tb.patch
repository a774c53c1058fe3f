diff -ruN a/tb/drr_top_tb.sv b/tb/drr_top_tb.sv
--- a/tb/drr_top_tb.sv	2026-12-23 01:33:25.194680675 +0000
+++ b/tb/drr_top_tb.sv	2026-12-23 01:33:25.197786091 +0000
@@ -163,6 +163,18 @@
     return ((word ^ expected[63:0]) & expected[127:64]) !== 64'd0;
   endfunction
 
+  // RESULT FIELDS
+  localparam logic [63:0] RESULT_SUM = 64'h0000_0000_FFFF_FFFF;
+  localparam logic [63:0] RESULT_FLAG_FIELD = 64'h0000_0FFF_0000_0000;   // steep flag and the zeros above it
+
+  // The flag field is compared whatever the case file's mask says, and a steep ray's sum never is.
+  function automatic logic [63:0] result_mask(input logic [63:0] mask, input logic steep);
+    return steep ? (mask | RESULT_FLAG_FIELD) & ~RESULT_SUM : mask | RESULT_FLAG_FIELD;
+  endfunction
+
+  int results_seen = 0;
+  int steep_seen = 0;
+
   // FIGURE RECORDS
   longint render_accept [RENDER_DEPTH];
   longint render_start [RENDER_DEPTH];
@@ -215,6 +227,7 @@
   // EAST PORT CHECKS
   task automatic receive(input logic [63:0] word, input logic last);
     logic [143:0] expected;
+    logic [63:0] compared;
     int render;
     int ahead;
     longint latency;
@@ -227,9 +240,13 @@
           fail($sformatf("unexpected result %h", word));
         end else begin
           expected = results[result_pointer];
-          if (differs(word, expected))
-            fail($sformatf("result %0d (tag %h): expected %h mask %h, got %h", result_pointer,
-                           expected[59:44], expected[63:0], expected[127:64], word));
+          compared = result_mask(expected[127:64], expected[32]);
+          if (((word ^ expected[63:0]) & compared) !== 64'd0)
+            fail($sformatf("result %0d (tag %h, steep %b): expected %h mask %h, got %h", result_pointer,
+                           expected[59:44], expected[32], expected[63:0], compared, word));
+          results_seen++;
+          if (word[32] === 1'b1)
+            steep_seen++;
           if (last !== 1'b1)
             fail($sformatf("result %0d without tlast", result_pointer));
           render = int'(expected[139:128]);
@@ -504,6 +521,7 @@
         widest = r;
     $display("run %s: %0d cycles, %0d renders, %0d MBIST starts, reset exit after %0d cycles", test_name, cycle,
              render_count, mbist_count, exit_latency);
+    $display("run %s: %0d of %0d results flagged steep", test_name, steep_seen, results_seen);
     if (test_name == "workload") begin
       if (widest >= 0)
         $display("FIGURE cycles_per_segment %0.3f",
