Release 4.0, RTL: each SRAM wrapper gates its macro's clock with the SRAM's
own enable, through the project's clock gate. The macro's ce_in keeps the
same enable, and an edge with ce_in low changes neither the array nor the
read data, so the wrappers' ports behave as in release 2.1.

--- a/rtl/common/sram_256x64.sv
+++ b/rtl/common/sram_256x64.sv
@@ -11,8 +11,19 @@
   output logic [63:0]  read_data
 );
 
+  logic macro_clk;
+
+  // The macro is on no scan chain, so its gate's test enable is tied low.
+  // In shift mode the logic still drives the enable, as it drove ce_in before.
+  clock_gate u_macro_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (1'b0),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write_enable),
     .addr_in (address),
--- a/rtl/common/sram_128x64.sv
+++ b/rtl/common/sram_128x64.sv
@@ -11,8 +11,19 @@
   output logic [63:0]  read_data
 );
 
+  logic macro_clk;
+
+  // The macro is on no scan chain, so its gate's test enable is tied low.
+  // In shift mode the logic still drives the enable, as it drove ce_in before.
+  clock_gate u_macro_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (1'b0),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_128x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write_enable),
     .addr_in (address),
--- a/rtl/common/sram_256x128.sv
+++ b/rtl/common/sram_256x128.sv
@@ -11,8 +11,19 @@
   output logic [127:0]  read_data
 );
 
+  logic macro_clk;
+
+  // The macro is on no scan chain, so its gate's test enable is tied low.
+  // In shift mode the logic still drives the enable, as it drove ce_in before.
+  clock_gate u_macro_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (1'b0),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write_enable),
     .addr_in (address),
