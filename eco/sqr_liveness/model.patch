diff --git a/model/slb_model.sv b/model/slb_model.sv
index 049a4ff..dc403c3 100644
--- a/model/slb_model.sv
+++ b/model/slb_model.sv
@@ -190,6 +190,10 @@ package slb_model_pkg;
     int       sq_loads_from_table = 0;
     int       sq_loads_kept = 0;
 
+    // tags taken from the queue since the pass started, and the pairs sent with the new tag as the old one
+    bit       taken [TAG_SPACE];
+    int       pairs_reclaimed = 0;
+
     // checkpoint rows
     bit         row_valid [CHECKPOINTS];
     bit         row_unknown [CHECKPOINTS];
@@ -226,6 +230,7 @@ package slb_model_pkg;
 
     // only a drain in the cycle of the return delays the pass, by one cycle
     longint   expect_first_cycle = -1;
+    longint   late_start_cycle = -1;
 
     // counters and their history
     int       drained = 0;
@@ -288,6 +293,7 @@ package slb_model_pkg;
       for (int p = 0; p < SQ_POSITIONS; p++) sq_held[p] = 0;
       pushed_last.delete();
       allocated_last.delete();
+      clear_taken();
       credits = REINSERT_CREDITS;
       credit_returned_last = 0;
       for (int c = 0; c < CHECKPOINTS; c++) begin
@@ -302,6 +308,7 @@ package slb_model_pkg;
       return_start_cycle = -100;
       last_drain_cycle = -100;
       expect_first_cycle = -1;
+      late_start_cycle = -1;
       drained = 0;
       reinserted = 0;
       passes_min = 0;
@@ -316,6 +323,7 @@ package slb_model_pkg;
     function void start_pass(int entries);
       pass_count = entries;
       clear_sq_table();
+      clear_taken();
     endfunction
 
     function bit sq_queued(bit [5:0] position);
@@ -323,6 +331,10 @@ package slb_model_pkg;
       return 0;
     endfunction
 
+    function void clear_taken();
+      for (int t = 0; t < TAG_SPACE; t++) taken[t] = 0;
+    endfunction
+
     // queries for the bench
 
     function int occupancy();
@@ -520,6 +532,10 @@ package slb_model_pkg;
       check_drain_ready(s);
       apply_inputs(s);
       resolve_pending();
+      if (late_start_cycle >= 0 && now >= late_start_cycle) begin
+        passes_min++;
+        late_start_cycle = -1;
+      end
       note_history();
     endfunction
 
@@ -570,6 +586,8 @@ package slb_model_pkg;
       int count;
       int dests;
       bit packed_ok;
+      slb_uop group [$];
+      int group_lanes [$];
       count = 0;
       packed_ok = 1;
       for (int lane = 0; lane < 4; lane++)
@@ -631,8 +649,11 @@ package slb_model_pkg;
           pass_count--;
         end
         reinsert_one(s, lane, entry, from_kill_window);
+        group.push_back(entry);
+        group_lanes.push_back(lane);
         if (entry.dest_valid) dests++;
       end
+      check_old_tags(s, group, group_lanes);
       if (count > 0) begin
         if (first_reinsert_cycle < 0) first_reinsert_cycle = now;
         last_reinsert_cycle = now;
@@ -690,6 +711,28 @@ package slb_model_pkg;
       return credits - credit_returned_last >= group && tags >= dests && positions >= stores;
     endfunction
 
+    // A writer whose old tag the block took in this pass, in an earlier group or in another lane of this
+    // one, is sent with its new tag as the old one. The group's tags join the record at the end of the cycle.
+    function void check_old_tags(slb_sample_t s, slb_uop group [$], int group_lanes [$]);
+      foreach (group[i]) begin
+        slb_uop entry;
+        logic [7:0] expected;
+        bit reclaimed;
+        entry = group[i];
+        expected = entry.dest_tag;
+        if (entry.dest_valid) begin
+          reclaimed = taken[entry.dest_tag];
+          foreach (group[k]) if (k != i && group[k].dest_valid && group[k].new_tag == entry.dest_tag) reclaimed = 1;
+          if (reclaimed) begin
+            expected = entry.new_tag;
+            pairs_reclaimed++;
+          end
+        end
+        check_field("old_tag", group_lanes[i], s.reinsert_old_tag[group_lanes[i]*8 +: 8], expected, entry);
+      end
+      foreach (group[i]) if (group[i].dest_valid) taken[group[i].new_tag] = 1;
+    endfunction
+
     function void reinsert_one(slb_sample_t s, int lane, slb_uop entry, bit from_kill_window);
       logic [7:0] expected_tag;
       check_field("age", lane, s.reinsert_age[lane*12 +: 12], entry.age, entry);
@@ -698,7 +741,6 @@ package slb_model_pkg;
       check_field("checkpoint", lane, s.reinsert_checkpoint[lane*6 +: 6], entry.checkpoint, entry);
       check_field("dest_valid", lane, s.reinsert_dest_valid[lane], entry.dest_valid, entry);
       check_field("dest_arch", lane, s.reinsert_dest_arch[lane*5 +: 5], entry.dest_arch, entry);
-      check_field("old_tag", lane, s.reinsert_old_tag[lane*8 +: 8], entry.dest_tag, entry);
       for (int src = 0; src < 2; src++) begin
         check_field($sformatf("src_poisoned[%0d]", src), lane, s.reinsert_src_poisoned[2*lane + src], entry.src_poisoned[src], entry);
         if (entry.src_poisoned[src]) begin
@@ -721,6 +763,7 @@ package slb_model_pkg;
         check_field("operand", lane, s.reinsert_operand[lane*64 +: 64], entry.operand, entry);
       check_positions(s, lane, entry);
 
+      if (!entry.dest_valid) check_field("new_tag", lane, s.reinsert_new_tag[lane*8 +: 8], 0, entry);
       if (entry.dest_valid) begin
         if (free_queue.size() == 0) begin
           fail($sformatf("reinsert lane %0d takes tag %0d from an empty free-tag queue", lane, s.reinsert_new_tag[lane*8 +: 8]));
@@ -1089,6 +1132,9 @@ package slb_model_pkg;
         mispredict_cycle = now;
         // passes wait for the recovery, so the return latency is not fixed around it
         expect_first_cycle = -1;
+        // The pass of a return in the last cycle still waits when that return met a drain. The recovery
+        // then takes the pass path, and the pass starts and counts only after the recovery's four cycles.
+        if (late_start_cycle == now) late_start_cycle = now + 4;
         while (store.size() > 0 && age_younger(store[store.size() - 1].age, mispredict_age))
           killed.push_front(store.pop_back());
         // a pass that the model has not seen start yet may have a killed group at the pins in the next cycle
@@ -1170,8 +1216,9 @@ package slb_model_pkg;
           request_pass(PENDING_DISABLED);
         end else begin
           // a pass starts, and counts, even when it finds the store empty
-          passes_min++;
           passes_max++;
+          if (last_drain_cycle == now) late_start_cycle = now + 1;
+          else passes_min++;
           if (store.size() > 0) begin
             expect_first_cycle = now + (last_drain_cycle == now ? 6 : 5);
             if (kill_window.size() > 0 || restore_cycle >= now - 3 && restore_cycle <= now + 3) expect_first_cycle = -1;
@@ -1218,6 +1265,7 @@ package slb_model_pkg;
     function void report_counts();
       $display("model: %0d checks, %0d drained, %0d reinserted, passes %0d to %0d, sources rewritten %0d within a group and %0d across groups",
                checks, drained, reinserted, passes_min, passes_max, rewrites_in_group, rewrites_from_map);
+      $display("model: %0d pairs with a taken old tag", pairs_reclaimed);
       $display("model: %0d positions taken, load indices rewritten %0d within a group and %0d from the table, %0d kept",
                sq_taken, sq_loads_in_group, sq_loads_from_table, sq_loads_kept);
       foreach (printed[kind]) $display("model: %0d errors of the kind \"%s\"", printed[kind], kind);
