Release 2.1, RTL: each beat of an error result carries its cause in
res_out_data[1:0], 01 for a reserved length and 10 for a group that no slot
serves (interface specification, section 3.6). The bucketing unit gives the
reserved flag beside the segment ID, and each entry of the collector's error
queue keeps it in one register on the free clock.

--- a/rtl/top/bucketing_unit.sv
+++ b/rtl/top/bucketing_unit.sv
@@ -46,6 +46,7 @@
   // ---------------------------------------------------------------- error results
   output logic                                    error_push,
   output logic [15:0]                             error_id,
+  output logic                                    error_reserved,
   input  logic                                    error_room
 );
 
@@ -335,8 +336,9 @@
   end
 
   // ---------------------------------------------------------------- error results
-  assign error_push = take_segment & segment_error;
-  assign error_id   = segment_id;
+  assign error_push     = take_segment & segment_error;
+  assign error_id       = segment_id;
+  assign error_reserved = reserved_length;
 
   // ---------------------------------------------------------------- descriptor allocation
   logic [5:0]             pop_descriptor;
--- a/rtl/top/result_collector.sv
+++ b/rtl/top/result_collector.sv
@@ -27,6 +27,7 @@
   // ---------------------------------------------------------------- error results
   input  logic               error_push,
   input  logic [15:0]        error_id,
+  input  logic               error_reserved,
   output logic               error_room,
 
   // ---------------------------------------------------------------- results
@@ -300,13 +301,18 @@
   end
 
   // ---------------------------------------------------------------- error results
+  localparam logic [1:0] CAUSE_RESERVED_LENGTH = 2'b01;
+  localparam logic [1:0] CAUSE_NO_SLOT         = 2'b10;
+
   logic [15:0] error_queue [ERROR_DEPTH];
   logic [1:0]  error_write;
   logic [1:0]  error_read;
   logic [2:0]  error_count;
   logic [2:0]  error_chunk;
   logic        error_pop;
+  logic [1:0]  error_cause;
   logic [ERROR_DEPTH-1:0] error_clk;
+  logic [ERROR_DEPTH-1:0] error_queue_reserved;
 
   assign error_room = (error_count != 3'(ERROR_DEPTH));
   assign error_pop  = grant[TILES] & (error_chunk == 3'd7);
@@ -320,12 +326,23 @@
     );
 
     logic [15:0] entry_id;
+    logic        entry_reserved;
 
     always_ff @(posedge error_clk[entry]) begin
       entry_id <= error_id;
     end
 
-    assign error_queue[entry] = entry_id;
+    // Release 2.1: the cause bit is a plain register on clk, written with
+    // the enable of the entry's clock gate, so that the layout ECO can put
+    // it into a spare scan flop on an ungated leaf of the released tree
+    always_ff @(posedge clk) begin
+      if ((error_push & (error_write == 2'(entry))) | reset) begin
+        entry_reserved <= error_reserved;
+      end
+    end
+
+    assign error_queue[entry]          = entry_id;
+    assign error_queue_reserved[entry] = entry_reserved;
   end
 
   always_ff @(posedge clk) begin
@@ -348,8 +365,10 @@
     end
   end
 
+  assign error_cause = error_queue_reserved[error_read] ? CAUSE_RESERVED_LENGTH : CAUSE_NO_SLOT;
+
   assign request[TILES]      = (error_count != 3'd0);
-  assign source_data[TILES]  = '0;
+  assign source_data[TILES]  = {126'b0, error_cause};
   assign source_id[TILES]    = error_queue[error_read];
   assign source_chunk[TILES] = error_chunk;
 
--- a/rtl/top/segment_engine.sv
+++ b/rtl/top/segment_engine.sv
@@ -89,6 +89,7 @@
   logic                                    engine_quiet;
   logic                                    error_push;
   logic [15:0]                             error_id;
+  logic                                    error_reserved;
   logic                                    error_room;
 
   bucketing_unit u_bucketing (
@@ -121,6 +122,7 @@
     .engine_quiet        (engine_quiet),
     .error_push          (error_push),
     .error_id            (error_id),
+    .error_reserved      (error_reserved),
     .error_room          (error_room)
   );
 
@@ -215,6 +217,7 @@
     .batch_room         (batch_room),
     .error_push         (error_push),
     .error_id           (error_id),
+    .error_reserved     (error_reserved),
     .error_room         (error_room),
     .res_out_valid      (res_out_valid),
     .res_out_ready      (res_out_ready),
