--- a/model/atu_ref_pkg.sv
+++ b/model/atu_ref_pkg.sv
@@ -291,7 +291,9 @@
   endfunction
 
   function automatic int channel_of(input logic [DPAGE_W-1:0] device_page);
-    return int'(device_page[1:0]);
+    logic [1:0] channel;
+    channel = device_page[1:0] ^ device_page[9:8];
+    return int'(channel);
   endfunction
 
   function automatic completion_t completion(input header_t header, input logic [STATUS_W-1:0] status);
