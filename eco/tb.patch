diff -ruN a/tb/dbs_top_tb.sv b/tb/dbs_top_tb.sv
--- a/tb/dbs_top_tb.sv	2026-12-22 18:43:46.005234626 +0000
+++ b/tb/dbs_top_tb.sv	2026-12-23 00:40:16.756146881 +0000
@@ -242,7 +242,10 @@
     end
 
     if (!$value$plusargs("test=%s", test)) test = "";
-    folder = {"tests/cases/", test};
+
+    // Read the cases of the patched copy, because the bench runs from the project's root, where the
+    // accumulator change's cases do not exist.
+    folder = {"build/eco/src/tests/cases/", test};
 
     if (test == "") begin
       $display("ERROR: no +test=NAME given");
