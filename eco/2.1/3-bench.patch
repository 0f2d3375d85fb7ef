Release 2.1, top bench: the bench reads its vectors from the copy of release
2.1 in build/eco-2.1/src/tb/vectors, which the patched generator writes. The
tile bench is unchanged and keeps the vectors of release 1.1.

--- a/tb/segment_engine_tb.sv
+++ b/tb/segment_engine_tb.sv
@@ -184,8 +184,8 @@
     end else begin
       run_name = test;
     end
-    stimulus_file = {"build/eco/src/tb/vectors/", run_name, ".stim.hex"};
-    expect_file = {"build/eco/src/tb/vectors/", run_name, ".expect.hex"};
+    stimulus_file = {"build/eco-2.1/src/tb/vectors/", run_name, ".stim.hex"};
+    expect_file = {"build/eco-2.1/src/tb/vectors/", run_name, ".expect.hex"};
 
     foreach (stimulus[i]) begin
       stimulus[i] = '0;
