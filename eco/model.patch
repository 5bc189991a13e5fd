diff -ruN a/tb/sf_ref_model.sv b/tb/sf_ref_model.sv
--- a/tb/sf_ref_model.sv
+++ b/tb/sf_ref_model.sv
@@ -49,6 +49,20 @@
   // victims of one slice appear on bi_data at least this far apart.
   localparam int TAKE_SPACING = 6;
 
+  // Settings that a LOOKUP response can carry, as a mask
+  localparam bit [1:0] AS_PLAIN     = 2'b01;
+  localparam bit [1:0] AS_BROADCAST = 2'b10;
+
+  // One change of the broadcast mode. A response loaded into its port's
+  // output register after start and up to finish may carry the setting
+  // before or after it.
+  class flag_change;
+    realtime   start;
+    realtime   finish;
+    bit [1:0]  prior;
+    bit        value;
+  endclass
+
   // One state of a set, and the operation that produced it
   class set_version;
     way_t    ways [WAYS];
@@ -208,6 +222,11 @@
     // Slices whose sweep failed, answered by the top until rst_sf_n
     bit [SLICES-1:0] isolated;
 
+    // Broadcast mode bit as the registers hold it, and its changes. Both
+    // belong to hclk, so rst_sf_n leaves them alone.
+    bit         mode;
+    flag_change   flag_changes [$];
+
     // First beats of victims on bi_data, per slice
     longint     shown_cycle [SLICES];
     longint     min_spacing;
@@ -287,6 +306,42 @@
       cleared.delete();
     endfunction
 
+    // ------------------------------------------------------------------ broadcast
+
+    // The mode takes a value at a time, and the window stays open until
+    // the bench closes it
+    function flag_change flag_open(realtime start, bit value);
+      flag_change change;
+      change = new();
+      change.start = start;
+      change.finish = 1.0e15;
+      change.prior = flag_settings(start);
+      change.value = value;
+      flag_changes.push_back(change);
+      mode = value;
+      return change;
+    endfunction
+
+    function void flag_close(flag_change change, realtime finish);
+      change.finish = finish;
+    endfunction
+
+    // Both resets together: the mode is clear before any response can leave
+    function void flag_forget();
+      flag_changes.delete();
+      mode = 0;
+    endfunction
+
+    function bit [1:0] flag_settings(realtime loaded);
+      for (int i = flag_changes.size() - 1; i >= 0; i--) begin
+        if (flag_changes[i].start < loaded) begin
+          if (loaded <= flag_changes[i].finish) return flag_changes[i].prior | (AS_PLAIN << flag_changes[i].value);
+          return AS_PLAIN << flag_changes[i].value;
+        end
+      end
+      return AS_PLAIN;
+    endfunction
+
     // ------------------------------------------------------------------ reservations
 
     // A bench rule: fills and releases of one set come from one port at a time
@@ -957,7 +1012,7 @@
 
     // Whether a response matches the lookup against one version
     function bit lookup_matches(pending_request lookup, set_version version, response_t rsp, longint cycle,
-                                output string expected);
+                                bit broadcast, output string expected);
       bit [23:0] tag;
       bit [31:0] sectors;
       bit [3:0]  entry_holders;
@@ -983,6 +1038,11 @@
         end
       end
 
+      if (broadcast) begin
+        expected = $sformatf("HIT holders F level %0d (broadcast)", want_level);
+        return rsp.status == ST_HIT && rsp.holders == 4'hF && rsp.level == want_level;
+      end
+
       entry_holders = 0;
       if (covering >= 0 && (version.ways[covering].bitmap & sectors) != 0) begin
         entry_holders = version.ways[covering].holders;
@@ -1018,7 +1078,7 @@
     // ------------------------------------------------------------------ respond
 
     // Returns an empty string, or what is wrong with the response
-    function string respond(int port, response_t rsp, longint cycle);
+    function string respond(int port, response_t rsp, longint cycle, realtime loaded = -1.0);
       pending_request request;
       int key;
       int order_index;
@@ -1070,7 +1130,7 @@
         end
       end
 
-      if (problem == "") problem = check_response(request, rsp, cycle);
+      if (problem == "") problem = check_response(request, rsp, cycle, loaded);
 
       if (request.op == OP_FILL && problem == "" &&
           (rsp.status == ST_HIT || rsp.status == ST_MISS)) begin
@@ -1090,7 +1150,8 @@
                        status_name(rsp.status), rsp.holders, rsp.level);
     endfunction
 
-    function string check_response(pending_request request, response_t rsp, longint cycle);
+    function string check_response(pending_request request, response_t rsp, longint cycle, realtime loaded);
+      bit [1:0] settings;
       if (rsp.op != request.op) begin
         return {describe(request, rsp), $sformatf(", op field %0d", rsp.op)};
       end
@@ -1140,8 +1201,17 @@
         end
       end
 
+      // Lookups answered by a slice: plain, or with every group while the
+      // broadcast flag is set where the port's output register takes them
+      settings = flag_settings(loaded);
+      if (request.unchecked) begin
+        if (settings == AS_BROADCAST && !(rsp.holders == 4'hF && (rsp.status == ST_HIT || rsp.status == ST_LOCKED))) begin
+          return {describe(request, rsp), ", expected HIT or LOCKED with holders F (broadcast)"};
+        end
+        return "";
+      end
+
       // Lookups: one of the states the set passed through while it was in flight
-      if (request.unchecked) return "";
       begin
         set_history history_entry;
         string expected;
@@ -1156,10 +1226,13 @@
         foreach (history_entry.versions[i]) begin
           if (observable(request, history_entry, i, cycle)) begin
             seen = 1;
-            if (lookup_matches(request, history_entry.versions[i], rsp, cycle, expected)) begin
-              return "";
+            for (int broadcast = 0; broadcast < 2; broadcast++) begin
+              if (!settings[broadcast]) continue;
+              if (lookup_matches(request, history_entry.versions[i], rsp, cycle, broadcast, expected)) begin
+                return "";
+              end
+              all_expected = {all_expected, " or ", expected};
             end
-            all_expected = {all_expected, " or ", expected};
           end
         end
         if (!seen) return {describe(request, rsp), ", model has no observable state"};
