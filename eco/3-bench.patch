Release 1.1, benches: both benches read their vectors from the patched copy
in build/eco/src/tb/vectors, which the patched generator writes. They still
run from the project's root.

--- a/tb/multiply_tile_tb.sv
+++ b/tb/multiply_tile_tb.sv
@@ -153,8 +153,8 @@
       test = "batches";
     end
     run_name = test;
-    stimulus_file = {"tb/vectors/tile_", test, ".stim.hex"};
-    expect_file = {"tb/vectors/tile_", test, ".expect.hex"};
+    stimulus_file = {"build/eco/src/tb/vectors/tile_", test, ".stim.hex"};
+    expect_file = {"build/eco/src/tb/vectors/tile_", test, ".expect.hex"};
 
     foreach (stimulus[i]) begin
       stimulus[i] = '0;
--- a/tb/segment_engine_tb.sv
+++ b/tb/segment_engine_tb.sv
@@ -184,8 +184,8 @@
     end else begin
       run_name = test;
     end
-    stimulus_file = {"tb/vectors/", run_name, ".stim.hex"};
-    expect_file = {"tb/vectors/", run_name, ".expect.hex"};
+    stimulus_file = {"build/eco/src/tb/vectors/", run_name, ".stim.hex"};
+    expect_file = {"build/eco/src/tb/vectors/", run_name, ".expect.hex"};
 
     foreach (stimulus[i]) begin
       stimulus[i] = '0;
