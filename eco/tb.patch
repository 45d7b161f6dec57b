diff -ruN a/tb/dbs_top_tb.sv b/tb/dbs_top_tb.sv
--- a/tb/dbs_top_tb.sv	2026-12-24 20:41:35.988713927 +0000
+++ b/tb/dbs_top_tb.sv	2026-12-24 20:53:22.410949818 +0000
@@ -260,7 +260,10 @@
     end
 
     if (!$value$plusargs("test=%s", test)) test = "";
-    folder = {"tests/cases/", test};
+
+    // Read the cases of the patched copy, because the bench runs from the project's root, where the
+    // accumulator change's cases do not exist.
+    folder = {"build/eco/src/tests/cases/", test};
 
     if (test == "") begin
       $display("ERROR: no +test=NAME given");
