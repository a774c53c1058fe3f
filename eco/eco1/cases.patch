--- a/tb/drr_top_tb.sv
+++ b/tb/drr_top_tb.sv
@@ -64,7 +64,7 @@
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("period_ns=%f", period_ns));
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {"build/eco1/src/tests/cases/", test_name, "/"};
     $readmemh({folder, "counts.hex"}, counts);
     stim_count = counts[0];
     result_count = counts[1];
