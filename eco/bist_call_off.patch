diff --git a/rtl/hsync_input.sv b/rtl/hsync_input.sv
index b3db6ad..1791586 100644
--- a/rtl/hsync_input.sv
+++ b/rtl/hsync_input.sv
@@ -127,6 +127,8 @@ module hsync_input
   // beat after an early TLAST is taken before the engine has read its TUSER, and no packet
   // takes its first beat once BIST is asked for. Once the TLAST beat is in the queue, its copy
   // there keeps TREADY low until the beat leaves, and the engine ends the packet as it does.
+  // The call-off keeps TREADY low in the cycle after it, which the bist_en term misses once
+  // bist_en has fallen again. It comes from registers alone, so no port path grows.
   assign newest_tlast = skid_valid ? skid_tlast : (s0_valid & s0_tlast);
   assign port_full    = (packet_type != PACKET_RESERVED)
                       && ({1'b0, port_count} + 7'(tready) > {1'b0, length_last});
@@ -138,7 +140,7 @@ module hsync_input
       port_count <= '0;
     end else begin
       tready <= advance && accept_enable && !newest_tlast && !port_full && room
-             && !(accept && s_axis_tlast) && !(bist_en && port_count == '0);
+             && !(accept && s_axis_tlast) && !(bist_en && port_count == '0) && !packet_abort;
       if (advance && packet_start) begin
         port_count <= '0;
       end else if (accept && port_count != '1) begin
