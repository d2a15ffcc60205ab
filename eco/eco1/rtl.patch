--- a/rtl/host_port.sv
+++ b/rtl/host_port.sv
@@ -179,7 +179,7 @@
 
     // The response slot is kept free while a packet is pending, so its
     // answer always has a place to land.
-    assign cfg_take   = head_valid & head_config & ~cfg_pending & ~local_valid & ~mgt_reset;
+    assign cfg_take   = head_valid & head_config & ~cfg_pending & ~local_valid & ~mgt_reset & ~host_hold;
     assign error_take = head_valid & head_error & ~cfg_pending & ~local_valid;
     assign local_take = cfg_take | error_take;
 
