--- a/rtl/top/atu_egress_xbar.sv
+++ b/rtl/top/atu_egress_xbar.sv
@@ -1,8 +1,8 @@
 // Egress crossbar at the east end. Each column bus has a two-entry skid
 // buffer, which a beat passes straight by when its channel can take it, and
 // every beat that leaves returns a credit to the column merge. The channel is
-// device page bits [1:0], and each channel round-robins over the column heads
-// into its port register (E1), whose enable is the channel's ready.
+// device page bits [1:0] XOR bits [9:8], and each channel round-robins over the
+// column heads into its port register (E1), whose enable is the channel's ready.
 module atu_egress_xbar
   import atu_pkg::*;
 (
@@ -19,13 +19,15 @@
   input  logic [3:0]            ch_ready
 );
 
-  // Device page bits [1:0] in a translated header
+  // Device page bits [1:0] and [9:8] in a translated header
   localparam int CHANNEL_LSB = PAGE_LSB;
+  localparam int CHANNEL_FOLD_LSB = PAGE_LSB + 8;
 
   logic [3:0]            skid_valid;
   logic [3:0][HDR_W-1:0] skid_hdr;
   logic [3:0]            head_valid;
   logic [3:0][HDR_W-1:0] head_hdr;
+  logic [3:0][1:0]       head_channel;
   logic [3:0][3:0]       request;
   logic [3:0][3:0]       grant;
   logic [3:0]            room;
@@ -36,9 +38,13 @@
   for (genvar column = 0; column < 4; column++) begin : g_column
     assign head_valid[column] = skid_valid[column] || column_valid[column];
     assign head_hdr[column] = skid_valid[column] ? skid_hdr[column] : column_hdr[column];
+
+    // The fold feeds only the select compare, and each header leaves with
+    // its own page bits.
+    assign head_channel[column] = head_hdr[column][CHANNEL_LSB +: 2] ^ head_hdr[column][CHANNEL_FOLD_LSB +: 2];
     for (genvar channel = 0; channel < 4; channel++) begin : g_route
       assign request[channel][column] = head_valid[column]
-                                     && head_hdr[column][CHANNEL_LSB +: 2] == 2'(channel);
+                                     && head_channel[column] == 2'(channel);
     end
 
     assign taken[column] = (grant[0][column] && room[0]) || (grant[1][column] && room[1])
