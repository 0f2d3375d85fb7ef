Release 1.1, RTL: a finite scale whose rounded product overflows gives the largest
finite BF16, 0x7F7F, in place of +Inf (interface specification, section 4).

--- a/rtl/tile/output_scaler.sv
+++ b/rtl/tile/output_scaler.sv
@@ -41,6 +41,7 @@
   // Results are never negative, so only the 15 magnitude bits are carried
   localparam logic [14:0] BF16_ZERO     = 15'h0000;
   localparam logic [14:0] BF16_INFINITY = 15'h7F80;
+  localparam logic [14:0] BF16_LARGEST  = 15'h7F7F;  // largest finite BF16
   localparam logic [14:0] BF16_NAN      = 15'h7FC0;
 
   typedef enum logic [1:0] {
@@ -213,7 +214,9 @@
       RESULT_ZERO:     result = BF16_ZERO;
       RESULT_INFINITY: result = BF16_INFINITY;
       RESULT_NAN:      result = BF16_NAN;
-      default:         result = (exponent >= 10'd255) ? BF16_INFINITY : {exponent[7:0], fraction};
+      // Release 1.1: a finite scale saturates at the largest finite value
+      // where the rounded product would overflow (interface section 4)
+      default:         result = (exponent >= 10'd255) ? BF16_LARGEST : {exponent[7:0], fraction};
     endcase
   end
 
