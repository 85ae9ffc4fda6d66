diff --git a/rtl/hsync_input.sv b/rtl/hsync_input.sv
index 1791586..e4ba274 100644
--- a/rtl/hsync_input.sv
+++ b/rtl/hsync_input.sv
@@ -122,17 +122,17 @@ module hsync_input
     endcase
   end
 
-  // TREADY
-  // Its input takes TLAST and bist_en straight from the ports, through two gates each. So no
-  // beat after an early TLAST is taken before the engine has read its TUSER, and no packet
-  // takes its first beat once BIST is asked for. Once the TLAST beat is in the queue, its copy
-  // there keeps TREADY low until the beat leaves, and the engine ends the packet as it does.
-  // The call-off keeps TREADY low in the cycle after it, which the bist_en term misses once
-  // bist_en has fallen again. It comes from registers alone, so no port path grows.
+  // TREADY. Its input takes TVALID, TLAST and bist_en straight from the ports. So no beat after
+  // an early TLAST is taken before the engine has read its TUSER, no packet takes its first beat
+  // once BIST is asked for, and only an accepted beat counts toward the packet's length and the
+  // queue's room: a cycle with TREADY high and TVALID low takes nothing and lowers nothing.
+  // Once the TLAST beat is in the queue, its copy there keeps TREADY low until the beat leaves,
+  // and the engine ends the packet as it does. The call-off keeps TREADY low in the cycle after
+  // it, which the bist_en term misses once bist_en has fallen; it comes from registers alone.
   assign newest_tlast = skid_valid ? skid_tlast : (s0_valid & s0_tlast);
   assign port_full    = (packet_type != PACKET_RESERVED)
-                      && ({1'b0, port_count} + 7'(tready) > {1'b0, length_last});
-  assign room         = !s0_valid || (skid_valid ? (leave && !tready) : (leave || !tready));
+                      && (port_count > length_last || (accept && port_count == length_last));
+  assign room         = !s0_valid || (skid_valid ? (leave && !accept) : (leave || !accept));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
