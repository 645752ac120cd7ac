diff --git a/model/slb_model.sv b/model/slb_model.sv
index ab348cb..ecff34e 100644
--- a/model/slb_model.sv
+++ b/model/slb_model.sv
@@ -173,6 +173,10 @@ package slb_model_pkg;
     int       credits = 0;
     int       credit_returned_last = 0;
 
+    // tags taken from the queue since the pass started, and the pairs sent with the new tag as the old one
+    bit       taken [TAG_SPACE];
+    int       pairs_reclaimed = 0;
+
     // checkpoint rows
     bit         row_valid [CHECKPOINTS];
     bit         row_unknown [CHECKPOINTS];
@@ -267,6 +271,7 @@ package slb_model_pkg;
       free_queue_cycle.delete();
       pushed_last.delete();
       allocated_last.delete();
+      clear_taken();
       credits = REINSERT_CREDITS;
       credit_returned_last = 0;
       for (int c = 0; c < CHECKPOINTS; c++) begin
@@ -287,6 +292,10 @@ package slb_model_pkg;
       passes_max = 0;
     endfunction
 
+    function void clear_taken();
+      for (int t = 0; t < TAG_SPACE; t++) taken[t] = 0;
+    endfunction
+
     // queries for the bench
 
     function int occupancy();
@@ -534,6 +543,8 @@ package slb_model_pkg;
       int count;
       int dests;
       bit packed_ok;
+      slb_uop group [$];
+      int group_lanes [$];
       count = 0;
       packed_ok = 1;
       for (int lane = 0; lane < 4; lane++)
@@ -583,6 +594,7 @@ package slb_model_pkg;
               passes_max++;
             end
             pass_count = store.size();
+            clear_taken();
             pass_pending = 0;
             pending_kind = 0;
             passes_min++;
@@ -592,8 +604,11 @@ package slb_model_pkg;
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
@@ -635,6 +650,28 @@ package slb_model_pkg;
       return credits - credit_returned_last >= group && tags >= dests;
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
@@ -643,7 +680,6 @@ package slb_model_pkg;
       check_field("checkpoint", lane, s.reinsert_checkpoint[lane*6 +: 6], entry.checkpoint, entry);
       check_field("dest_valid", lane, s.reinsert_dest_valid[lane], entry.dest_valid, entry);
       check_field("dest_arch", lane, s.reinsert_dest_arch[lane*5 +: 5], entry.dest_arch, entry);
-      check_field("old_tag", lane, s.reinsert_old_tag[lane*8 +: 8], entry.dest_tag, entry);
       for (int src = 0; src < 2; src++) begin
         check_field($sformatf("src_poisoned[%0d]", src), lane, s.reinsert_src_poisoned[2*lane + src], entry.src_poisoned[src], entry);
         if (entry.src_poisoned[src]) begin
@@ -665,6 +701,7 @@ package slb_model_pkg;
       if (!(entry.src_poisoned[0] && entry.src_poisoned[1]))
         check_field("operand", lane, s.reinsert_operand[lane*64 +: 64], entry.operand, entry);
 
+      if (!entry.dest_valid) check_field("new_tag", lane, s.reinsert_new_tag[lane*8 +: 8], 0, entry);
       if (entry.dest_valid) begin
         if (free_queue.size() == 0) begin
           fail($sformatf("reinsert lane %0d takes tag %0d from an empty free-tag queue", lane, s.reinsert_new_tag[lane*8 +: 8]));
@@ -1062,6 +1099,7 @@ package slb_model_pkg;
             expect_first_cycle = now + (last_drain_cycle == now ? 6 : 5);
             if (kill_window.size() > 0 || restore_cycle >= now - 3 && restore_cycle <= now + 3) expect_first_cycle = -1;
             pass_count = store.size();
+            clear_taken();
             return_start_cycle = now;
             pass_started_now = 1;
             pass_started_this_cycle = 1;
@@ -1092,6 +1130,7 @@ package slb_model_pkg;
     function void report_counts();
       $display("model: %0d checks, %0d drained, %0d reinserted, passes %0d to %0d, sources rewritten %0d within a group and %0d across groups",
                checks, drained, reinserted, passes_min, passes_max, rewrites_in_group, rewrites_from_map);
+      $display("model: %0d pairs with a taken old tag", pairs_reclaimed);
       foreach (printed[kind]) $display("model: %0d errors of the kind \"%s\"", printed[kind], kind);
     endfunction
   endclass
