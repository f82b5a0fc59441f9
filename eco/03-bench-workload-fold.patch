--- a/tb/ganymede_atu_tb.sv
+++ b/tb/ganymede_atu_tb.sv
@@ -779,12 +779,15 @@
   //
   // The working set has four pages for every slice and channel, each in a
   // line of its own with at most two pages to a set, so that a single pass
-  // installs every page in the SRAMs.
+  // installs every page in the SRAMs. The four pages of a channel differ in
+  // device page bits [9:8], so that three in four leave on a channel other
+  // than bits [1:0] alone would give.
   page_t bucket_page [SLICES][CHANNELS][$];
   int bucket_host [SLICES][CHANNELS][$];
 
   task automatic run_workload();
     int set_use [logic [11:0]];
+    bit fold_taken [logic [6:0]];
     int slice_pairs [4][2];
     int walks_before;
     int hit_latency;
@@ -804,12 +807,15 @@
           logic [11:0] set_key;
           entry_t entry;
           int channel;
+          logic [6:0] fold_key;
           page = line_page(line_in_slice(host, slice, number), (number * 5 + host) % LINE_ENTRIES);
           entry = table_entry(4'(host), page, table_version[host]);
           channel = channel_of(entry[DPAGE_W-1:0]);
+          fold_key = {3'(slice), 2'(channel), entry[9:8]};
           set_key = {3'(slice), bank_of(page), set_of(page)};
-          if (bucket_page[slice][channel].size() >= 4 || (set_use.exists(set_key) && set_use[set_key] >= 2))
+          if (fold_taken.exists(fold_key) || (set_use.exists(set_key) && set_use[set_key] >= 2))
             continue;
+          fold_taken[fold_key] = 1'b1;
           bucket_page[slice][channel].push_back(page);
           bucket_host[slice][channel].push_back(host);
           set_use[set_key] = set_use.exists(set_key) ? set_use[set_key] + 1 : 1;
