Release 1.1: zero readback payload of unconfigured carriers, against the RTL of release 1.0
(commit 56b68bf). Written by git diff 56b68bf -- rtl/; make eco-patch-check applies it to a copy of
the 1.0 RTL and compares the result with rtl/.

diff --git a/rtl/hsync_swap.sv b/rtl/hsync_swap.sv
index b5fdd99..6c7f75a 100644
--- a/rtl/hsync_swap.sv
+++ b/rtl/hsync_swap.sv
@@ -218,6 +218,7 @@ module hsync_swap
   logic                  readback_config;
   logic                  readback_context;
   logic [47:0]           readback_payload;
+  logic [47:0]           readback_shown;
   logic [1:0]            readback_word;
 
   // row of a carrier
@@ -671,6 +672,10 @@ module hsync_swap
     endcase
   end
 
+  // The configuration row of an unconfigured carrier holds old SRAM contents, from before the
+  // reset or from the last BIST pattern, so its readback payload is forced to zero.
+  assign readback_shown = readback_config ? readback_payload : 48'd0;
+
   always_comb begin
     engine_write = 1'b0;
     engine_word  = {REPORT_ERROR, wb_carrier, PACKET_TURN, wb_beats, 43'd0, 5'(1 << ERROR_LENGTH)};
@@ -679,7 +684,7 @@ module hsync_swap
       engine_word  = {REPORT_ERROR, front_carrier, front_type, packet_beats[5:0], 43'd0, causes};
     end else if ((front == FRONT_READBACK) && (readback_step >= 3'd2)) begin
       engine_write = advance;
-      engine_word  = {REPORT_READBACK, front_carrier, readback_word, 6'd0, readback_payload};
+      engine_word  = {REPORT_READBACK, front_carrier, readback_word, 6'd0, readback_shown};
     end else if (wb_phase == WB_ERROR) begin
       engine_write = advance && wb_error;
     end
