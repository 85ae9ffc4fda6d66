Release 1.2: detection off for a factor below 1.0, against the RTL of release 1.1
(commit cfbe10d). Written by git diff cfbe10d -- rtl/; make eco-patch-check applies it to a copy of
the 1.1 RTL, and after the 1.1 patch to a copy of the 1.0 RTL, and compares the result with rtl/.

diff --git a/rtl/hsync_detector.sv b/rtl/hsync_detector.sv
index 0d1cc7c..6037f79 100644
--- a/rtl/hsync_detector.sv
+++ b/rtl/hsync_detector.sv
@@ -2,7 +2,9 @@
 // against the factor times the average of two beats earlier (S6). The product for the
 // next beat is formed as a beat passes: the average register, which is about to become
 // the previous average, goes through the multiplier into the product register. After a
-// change-over the product is taken once from the loaded previous average.
+// change-over the product is taken once from the loaded previous average. A factor below 1.0
+// (F < 256) turns detection off for the carrier (release 1.2): its threshold would lie under its
+// own mean metric, and its reports would hold back every carrier.
 module hsync_detector
   import hsync_pkg::*;
 (
@@ -46,6 +48,7 @@ module hsync_detector
   logic [PRODUCT_BITS-1:0] product;
   logic                    reload;
   logic                    beat;
+  logic                    detect_on;
 
   // One step is a three-input sum: the average, the metric, and -ceil(a/64) as the
   // complement of a[19:6] with a carry-in when a[5:0] is zero. It is built as one
@@ -115,6 +118,9 @@ module hsync_detector
     end
   end
 
+  // F >= 256: the factor's integer part is not zero
+  assign detect_on = |factor[FACTOR_BITS-1:8];
+
   // S6 registers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -125,8 +131,8 @@ module hsync_detector
     end else if (advance) begin
       out_valid <= in_valid;
       if (in_valid) begin
-        detected[0] <= warm & (PRODUCT_BITS'(metric0) > product);
-        detected[1] <= warm & (PRODUCT_BITS'(metric1) > product);
+        detected[0] <= warm & detect_on & (PRODUCT_BITS'(metric0) > product);
+        detected[1] <= warm & detect_on & (PRODUCT_BITS'(metric1) > product);
         metric0_q   <= metric0;
         metric1_q   <= metric1;
       end
