diff -ruN a/model/slb_model.sv b/model/slb_model.sv
--- a/model/slb_model.sv	2026-12-24 22:44:40.028667442 +0000
+++ b/model/slb_model.sv	2026-12-24 23:09:49.349635506 +0000
@@ -194,6 +194,13 @@
     bit       taken [TAG_SPACE];
     int       pairs_reclaimed = 0;
 
+    // lanes of the pass at the west pins so far, and cycles that a covered lane has waited
+    int       pass_lanes = 0;
+    int       covered_wait = 0;
+    int       group_wait = 0;
+    int       parts = 0;
+    int       parts_max_wait = 0;
+
     // checkpoint rows
     bit         row_valid [CHECKPOINTS];
     bit         row_unknown [CHECKPOINTS];
@@ -333,6 +340,9 @@
 
     function void clear_taken();
       for (int t = 0; t < TAG_SPACE; t++) taken[t] = 0;
+      pass_lanes = 0;
+      covered_wait = 0;
+      group_wait = 0;
     endfunction
 
     // queries for the bench
@@ -585,20 +595,39 @@
     function void check_reinsert(slb_sample_t s);
       int count;
       int dests;
-      bit packed_ok;
+      int first;
+      int expected_first;
+      bit contiguous;
+      bit continuing;
       slb_uop group [$];
       int group_lanes [$];
       count = 0;
-      packed_ok = 1;
+      first = -1;
+      contiguous = 1;
       for (int lane = 0; lane < 4; lane++)
         if (s.reinsert_valid[lane] === 1'b1) begin
-          if (lane != count) packed_ok = 0;
+          if (first < 0) first = lane;
+          else if (lane != first + count) contiguous = 0;
           count++;
         end else if (s.reinsert_valid[lane] !== 1'b0) begin
-          packed_ok = 0;
+          contiguous = 0;
         end
       checks++;
-      if (!packed_ok) fail($sformatf("reinsert_valid %b is not packed from lane 0", s.reinsert_valid));
+      if (!contiguous) fail($sformatf("reinsert_valid %b is not contiguous", s.reinsert_valid), "reinsert_valid gap");
+
+      // A cycle starts at lane 0, or carries the rest of a group from its oldest held lane on that lane.
+      // Groups are four entries from the pass's head.
+      continuing = pass_count > 0 || (store.size() == 0 && kill_window.size() > 0 && now == kill_window_cycle + 1);
+      expected_first = continuing ? pass_lanes % 4 : 0;
+      checks++;
+      if (count > 0 && contiguous && first != expected_first) begin
+        if (expected_first == 0)
+          fail($sformatf("reinsert_valid %b starts at lane %0d while no lane of a group is held", s.reinsert_valid, first), "reinsert_valid start");
+        else
+          fail($sformatf("reinsert_valid %b starts at lane %0d, the oldest held lane of the group is lane %0d",
+                         s.reinsert_valid, first, expected_first), "reinsert_valid start");
+      end
+      if (count > 0 && first > 0 && contiguous) parts++;
       // nothing leaves the rename stage in the cycle after a mispredict
       checks++;
       if (count > 0 && now == mispredict_cycle + 2)
@@ -609,19 +638,23 @@
       if (expect_first_cycle >= 0) begin
         if (count > 0 && now < expect_first_cycle)
           fail($sformatf("first reinserted group in cycle %0d, before cycle %0d", now, expect_first_cycle));
+        // a group short of tags or credits sends the lanes that they cover
         if (now == expect_first_cycle) begin
-          if (count == 0 && first_group_ready())
+          int covered;
+          covered = covered_lanes();
+          if (count == 0 && covered > 0)
             fail($sformatf("no reinserted group in cycle %0d, five cycles after the return (six after a drain in flight)", now));
-          else if (count > 0 && first_group_ready() && count != (pass_count < 4 ? pass_count : 4))
-            fail($sformatf("first reinserted group holds %0d uops, expected %0d", count, pass_count < 4 ? pass_count : 4));
+          else if (count > 0 && covered > 0 && count != covered)
+            fail($sformatf("first reinserted group holds %0d uops, expected %0d", count, covered));
         end
         if (now >= expect_first_cycle || count > 0) expect_first_cycle = -1;
       end
 
       dests = 0;
-      for (int lane = 0; lane < count; lane++) begin
+      for (int lane = 0; lane < 4; lane++) begin
         slb_uop entry;
         bit from_kill_window;
+        if (s.reinsert_valid[lane] !== 1'b1) continue;
         from_kill_window = 0;
         if (pass_count == 0 && store.size() == 0 && kill_window.size() > 0 && now == kill_window_cycle + 1) begin
           entry = kill_window.pop_front();
@@ -648,6 +681,7 @@
           entry = store.pop_front();
           pass_count--;
         end
+        pass_lanes++;
         reinsert_one(s, lane, entry, from_kill_window);
         group.push_back(entry);
         group_lanes.push_back(lane);
@@ -661,6 +695,8 @@
       if (count > 0 && now != kill_window_cycle + 1) kill_window.delete();
       if (now > kill_window_cycle + 1) kill_window.delete();
 
+      check_progress(count);
+
       checks++;
       if (count_ones({4'b0, s.free_credit}) != dests)
         fail($sformatf("free_credit %b returns %0d credits, %0d tags were taken", s.free_credit, count_ones({4'b0, s.free_credit}), dests));
@@ -692,23 +728,58 @@
       pass_dropped = 0;
     endfunction
 
-    function bit first_group_ready();
+    // Lanes of the group at the store's head that the queues and the credits cover, counted from its
+    // oldest held lane, as the rename stage saw them one cycle before the pins.
+    function int covered_lanes();
       int group;
       int dests;
       int tags;
       int stores;
       int positions;
-      group = pass_count < 4 ? pass_count : 4;
-      if (group == 0) return 0;
-      dests = 0;
-      for (int i = 0; i < group; i++) if (store[i].dest_valid) dests++;
+      group = 4 - pass_lanes % 4;
+      if (group > pass_count) group = pass_count;
       tags = 0;
       foreach (free_queue_cycle[i]) if (free_queue_cycle[i] <= now - 3) tags++;
-      stores = 0;
-      for (int i = 0; i < group; i++) if (store[i].sq_kind == 2'd1) stores++;
       positions = 0;
       foreach (sq_queue_cycle[i]) if (sq_queue_cycle[i] <= now - 3) positions++;
-      return credits - credit_returned_last >= group && tags >= dests && positions >= stores;
+      dests = 0;
+      stores = 0;
+      for (int i = 0; i < group; i++) begin
+        if (store[i].dest_valid) dests++;
+        if (store[i].sq_kind == 2'd1) stores++;
+        if (credits - credit_returned_last < i + 1 || tags < dests || positions < stores) return i;
+      end
+      return group;
+    endfunction
+
+    // A held lane that the queues and the credits covered in the rename stage leaves in that cycle. The
+    // bound allows for the cycles in which the next group is read from the banks.
+    function void check_progress(int count);
+      bit mid_group;
+      if (pass_count == 0 || store.size() == 0 || pass_lanes == 0 || kill_window.size() > 0 || pass_pending
+          || now <= mispredict_cycle + 4 || now <= restore_cycle + 4 || covered_lanes() == 0) begin
+        covered_wait = 0;
+        group_wait = 0;
+        return;
+      end
+      mid_group = pass_lanes % 4 != 0;
+      if (mid_group) begin
+        group_wait = 0;
+        covered_wait++;
+        if (covered_wait > parts_max_wait) parts_max_wait = covered_wait;
+        checks++;
+        if (covered_wait == 2)
+          fail($sformatf("held lane %0d (age %0d) is covered by the queues and the credits and has not left for 2 cycles",
+                         pass_lanes % 4, store[0].age), "held lane waits");
+      end else begin
+        covered_wait = 0;
+        if (count > 0) group_wait = 0;
+        else group_wait++;
+        checks++;
+        if (group_wait == 8)
+          fail($sformatf("the group at age %0d is covered by the queues and the credits and has not left for 8 cycles", store[0].age),
+               "group waits");
+      end
     endfunction
 
     // A writer whose old tag the block took in this pass, in an earlier group or in another lane of this
@@ -1265,7 +1336,8 @@
     function void report_counts();
       $display("model: %0d checks, %0d drained, %0d reinserted, passes %0d to %0d, sources rewritten %0d within a group and %0d across groups",
                checks, drained, reinserted, passes_min, passes_max, rewrites_in_group, rewrites_from_map);
-      $display("model: %0d pairs with a taken old tag", pairs_reclaimed);
+      $display("model: %0d pairs with a taken old tag, %0d later parts of groups, longest wait of a covered held lane %0d cycles",
+               pairs_reclaimed, parts, parts_max_wait);
       $display("model: %0d positions taken, load indices rewritten %0d within a group and %0d from the table, %0d kept",
                sq_taken, sq_loads_in_group, sq_loads_from_table, sq_loads_kept);
       foreach (printed[kind]) $display("model: %0d errors of the kind \"%s\"", printed[kind], kind);
