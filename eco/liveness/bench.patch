diff --git a/tb/slb_bench_pkg.sv b/tb/slb_bench_pkg.sv
index b2c0b20..cc345a4 100644
--- a/tb/slb_bench_pkg.sv
+++ b/tb/slb_bench_pkg.sv
@@ -90,6 +90,7 @@ package slb_bench_pkg;
     bit        src_valid [2];
     bit [4:0]  src_arch [2];
     bit [7:0]  src_tag [2];
+    core_uop   src_producer [2];
     bit        src_value [2];
     bit        src_mark [2];
     bit [1:0]  src_mark_epoch [2];
@@ -99,6 +100,7 @@ package slb_bench_pkg;
     bit [5:0]  checkpoint = 0;
     bit        owns_checkpoint = 0;
     bit [7:0]  saved_map [32];
+    core_uop   saved_writer [32];
     int        state = 0;
     longint    ready_cycle = 0;
     longint    done_cycle = 0;
@@ -108,9 +110,17 @@ package slb_bench_pkg;
     bit        squash_pending = 0;
     bit        no_mispredict = 0;
     bit        credit_held = 0;
+    bit        holding = 0;
+    bit [7:0]  hold_tag = 0;
     int        drains = 0;
     int        reinsertions = 0;
+    longint    reinsert_cycle = -1;
+    bit [7:0]  pair_old_tag = 0;
     longint    last_drain_cycle = 0;
+    core_uop   previous_writer;
+    bit [7:0]  previous_tag = 0;
+    bit        keeps_previous = 0;
+    bit        written = 0;
   endclass
 
   function automatic uop_template alu(int dest, int src0, int src1 = -1, string label = "");
@@ -251,12 +261,17 @@ package slb_bench_pkg;
     bit  lookup_after_drain = 1;
     bit  compare_new_epoch = 1;
     bit  lookup_sweep = 1;
+    bit  holds_end_on_any_lane = 0;
+    bit  pair_on_next_lanes = 0;
+    bit  allocate_first = 0;
+    bit  early_free = 0;
     int  iq_limit = 1400;
     int  hot_registers = 8;
     int  window_limit = 1900;
 
     // rename
     bit [7:0]  map [32];
+    core_uop   map_writer [32];
     int        tag_state [256];
     bit        tag_ready [256];
     bit [7:0]  pool [$];
@@ -283,6 +298,7 @@ package slb_bench_pkg;
     longint    epoch_return_at [4];
     longint    epoch_returned_cycle [4];
     bit [7:0]  epoch_tags [4][$];
+    core_uop   epoch_loads [4][$];
     int        forced_return = -1;
     longint    wake_at [4];
     int        returns = 0;
@@ -317,9 +333,18 @@ package slb_bench_pkg;
     bit        marks_any = 0;
     bit        wake_pending [256];
     bit        wakes_any = 0;
-    bit [7:0]  successor [256];
-    bit        successor_valid [256];
     bit [7:0]  rewrite_to [bit [12:0]];
+    core_uop   rewrite_by [bit [12:0]];
+    bit [12:0] late_pairs [$];
+    bit [7:0]  late_pairs_to [$];
+    core_uop   late_pairs_by [$];
+
+    // tags held for the registers of stored writers whose pairs are still to come
+    core_uop   holders [256][$];
+    int        hold_count [256][32];
+    int        hold_total [256];
+    int        pairs_reclaimed = 0;
+    int        holds_ended_by_take = 0;
     bit        release_wait [256];
     longint    allocated_cycle [256];
     bit        rewrites_any = 0;
@@ -331,6 +356,11 @@ package slb_bench_pkg;
     int        drained = 0;
     int        reinserted = 0;
 
+    // writers whose previous tags rename keeps until they complete
+    core_uop   keepers [$];
+    int        early_frees = 0;
+    int        released_lent = 0;
+
     function new(slb_model model, bit [63:0] seed);
       this.model = model;
       random = new(seed);
@@ -355,7 +385,15 @@ package slb_bench_pkg;
         tag_ready[t] = t < 32;
         if (t >= 32 && t < PHYS_REGS) pool.push_back(t[7:0]);
       end
-      for (int r = 0; r < 32; r++) map[r] = r[7:0];
+      for (int r = 0; r < 32; r++) begin
+        map[r] = r[7:0];
+        map_writer[r] = null;
+      end
+      for (int t = 0; t < 256; t++) begin
+        holders[t].delete();
+        hold_total[t] = 0;
+        for (int r = 0; r < 32; r++) hold_count[t][r] = 0;
+      end
       push_credits = FREE_DEPTH;
       push_credits_next = 0;
       next_age = 0;
@@ -365,6 +403,7 @@ package slb_bench_pkg;
       for (int e = 0; e < 4; e++) begin
         epoch_out[e] = 0;
         epoch_tags[e].delete();
+        epoch_loads[e].delete();
         epoch_returned_cycle[e] = -100;
         wake_at[e] = -1;
       end
@@ -376,15 +415,19 @@ package slb_bench_pkg;
       recent_dest.delete();
       chosen.delete();
       live_branches.delete();
+      keepers.delete();
       for (int t = 0; t < 256; t++) begin
         mark_pending[t] = 0;
         wake_pending[t] = 0;
-        successor_valid[t] = 0;
         last_lookup[t] = -100;
         release_wait[t] = 0;
         allocated_cycle[t] = -100;
       end
       rewrite_to.delete();
+      rewrite_by.delete();
+      late_pairs.delete();
+      late_pairs_to.delete();
+      late_pairs_by.delete();
       marks_any = 0;
       wakes_any = 0;
       rewrites_any = 0;
@@ -408,6 +451,67 @@ package slb_bench_pkg;
       end
     endfunction
 
+    // where every tracked tag is, for the report of a pass that waits on tags
+    function string tag_census();
+      int counts [string];
+      string text;
+      bit queued [256];
+      bit pooled [256];
+      for (int t = 0; t < 256; t++) begin
+        queued[t] = 0;
+        pooled[t] = 0;
+      end
+      foreach (model.free_queue[i]) queued[model.free_queue[i]] = 1;
+      foreach (pool[i]) pooled[pool[i]] = 1;
+      for (int t = 0; t < PHYS_REGS; t++) begin
+        string where;
+        bit mapped;
+        bit waiting_dest;
+        bit waiting_source;
+        bit saved;
+        bit missed;
+        bit kept;
+        mapped = 0;
+        waiting_dest = 0;
+        waiting_source = 0;
+        saved = 0;
+        missed = 0;
+        kept = 0;
+        for (int r = 0; r < 32; r++) if (map[r] == t) mapped = 1;
+        foreach (iq[i]) begin
+          if (iq[i].state != STATE_SQUASHED && iq[i].dest_valid && iq[i].dest_tag == t) waiting_dest = 1;
+          for (int k = 0; k < 2; k++) if (iq[i].src_valid[k] && !iq[i].src_value[k] && iq[i].src_tag[k] == t) waiting_source = 1;
+        end
+        foreach (executing[i]) if (executing[i].dest_valid && executing[i].dest_tag == t) waiting_dest = 1;
+        foreach (live_branches[i]) for (int r = 0; r < 32; r++) if (live_branches[i].saved_map[r] == t) saved = 1;
+        for (int e = 0; e < 4; e++) foreach (epoch_tags[e][i]) if (epoch_tags[e][i] == t) missed = 1;
+        foreach (keepers[i]) begin
+          bit [7:0] previous;
+          if (keeping(keepers[i]) && previous_tag(keepers[i], previous) && previous == t) kept = 1;
+        end
+        if (queued[t]) where = "in the block's queue";
+        else if (pooled[t]) where = "free in rename";
+        else if (waiting_dest) where = "destination of a waiting uop";
+        else if (mapped) where = "named by the map";
+        else if (waiting_source) where = "named only by a waiting source";
+        else if (missed) where = "a missed load's";
+        else if (model.store_names(t[7:0])) where = "named by a store entry";
+        else if (saved) where = "named by a saved map";
+        else if (release_wait[t]) where = "not yet released";
+        else if (kept) where = "previous tag of a writer that has not completed";
+        else if (held_any(t[7:0])) where = "held and not yet collected";
+        else where = "free and not yet collected";
+        if (!counts.exists(where)) counts[where] = 0;
+        counts[where]++;
+      end
+      text = "";
+      foreach (counts[where]) begin
+        if (text != "") text = {text, ", "};
+        text = {text, $sformatf("%0d %s", counts[where], where)};
+      end
+      return text;
+    endfunction
+
     function core_uop find(string label);
       if (labelled.exists(label)) return labelled[label];
       fail($sformatf("no uop labelled %s", label));
@@ -434,17 +538,6 @@ package slb_bench_pkg;
       end
       for (int e = 0; e < 4; e++) foreach (epoch_tags[e][i]) named[epoch_tags[e][i]] = 1;
       for (int t = 0; t < 256; t++) if (model.store_names(t[7:0])) named[t] = 1;
-      // a store entry that names an old tag comes back naming its new tag, so both stay in use
-      for (int pass = 0; pass < 8; pass++) begin
-        bit changed;
-        changed = 0;
-        for (int t = 0; t < 256; t++)
-          if (named[t] && successor_valid[t] && !named[successor[t]]) begin
-            named[successor[t]] = 1;
-            changed = 1;
-          end
-        if (!changed) break;
-      end
     endfunction
 
     function void name_uop(core_uop u, ref bit named [256]);
@@ -466,44 +559,128 @@ package slb_bench_pkg;
 
     int watch_tag = -1;
 
+    // The tag that a writer's register held before it. While the earlier writer waits in the store, its
+    // released tag follows the holds, and the writer keeps only the tag of the earlier writer's reinsertion.
+    function bit previous_tag(core_uop u, output bit [7:0] tag);
+      tag = u.previous_tag;
+      if (u.previous_writer == null) return 1;
+      if (u.previous_writer.state == STATE_STORE || u.previous_writer.state == STATE_SQUASHED) return 0;
+      tag = u.previous_writer.dest_tag;
+      return 1;
+    endfunction
+
+    function bit keeping(core_uop u);
+      return u.keeps_previous && !u.written && u.state != STATE_SQUASHED;
+    endfunction
+
+    function void kept_tags(ref bit kept [256]);
+      core_uop still [$];
+      for (int t = 0; t < 256; t++) kept[t] = 0;
+      foreach (keepers[i]) begin
+        bit [7:0] tag;
+        if (!keeping(keepers[i])) continue;
+        still.push_back(keepers[i]);
+        if (previous_tag(keepers[i], tag)) kept[tag] = 1;
+      end
+      keepers = still;
+    endfunction
+
+    // the writers that have not completed, found from where they wait rather than from the keepers
+    function void waiting_writers(ref core_uop writer [256]);
+      core_uop waiting [$];
+      for (int t = 0; t < 256; t++) writer[t] = null;
+      foreach (iq[i]) waiting.push_back(iq[i]);
+      foreach (executing[i]) waiting.push_back(executing[i]);
+      foreach (in_store[age]) waiting.push_back(in_store[age]);
+      for (int e = 0; e < 4; e++) foreach (epoch_loads[e][i]) waiting.push_back(epoch_loads[e][i]);
+      foreach (waiting[i]) begin
+        bit [7:0] tag;
+        if (!waiting[i].dest_valid || waiting[i].state == STATE_SQUASHED) continue;
+        if (previous_tag(waiting[i], tag)) writer[tag] = waiting[i];
+      end
+    endfunction
+
     function void collect_free_tags();
       bit named [256];
+      bit kept [256];
+      core_uop writer [256];
       named_tags(named);
+      kept_tags(kept);
+      waiting_writers(writer);
       for (int t = 0; t < PHYS_REGS; t++)
-        if (tag_state[t] == TAG_USED && !named[t] && !release_wait[t]) begin
+        if (tag_state[t] == TAG_USED && !named[t] && !release_wait[t] && (early_free || !kept[t])) begin
           if (t == watch_tag) $display("watch %0d: core frees the tag", now);
-          successor_valid[t] = 0;
+          // only +early_free frees a writer's previous tag before the writer has completed
+          if (writer[t] != null) begin
+            early_frees++;
+            if (!early_free)
+              fail($sformatf("rename frees tag %0d, the previous tag of the writer of age %0d (r%0d), which has not completed",
+                             t, writer[t].age, writer[t].dest_arch));
+          end
           tag_state[t] = TAG_FREE;
           if (pool_lifo) pool.push_front(t[7:0]);
           else pool.push_back(t[7:0]);
         end
     endfunction
 
-    // rename's tag-reuse rule, checked at every hand-out and push
+    // A drained writer holds its destination tag for its register until its pair is seen, until the tag is
+    // the new tag of a reinserted lane with a destination, or until the writer is squashed.
+    function void hold_start(core_uop u);
+      if (!u.dest_valid || u.holding) return;
+      u.holding = 1;
+      u.hold_tag = u.dest_tag;
+      holders[u.hold_tag].push_back(u);
+      hold_count[u.hold_tag][u.dest_arch]++;
+      hold_total[u.hold_tag]++;
+    endfunction
+
+    function void hold_end(core_uop u);
+      if (!u.holding) return;
+      u.holding = 0;
+      foreach (holders[u.hold_tag][i]) if (holders[u.hold_tag][i] == u) begin
+        holders[u.hold_tag].delete(i);
+        break;
+      end
+      hold_count[u.hold_tag][u.dest_arch]--;
+      hold_total[u.hold_tag]--;
+    endfunction
+
+    function void holds_end_on_tag(bit [7:0] tag);
+      core_uop ended [$];
+      ended = holders[tag];
+      foreach (ended[i]) hold_end(ended[i]);
+      holds_ended_by_take += ended.size();
+    endfunction
+
+    function bit held(bit [7:0] tag, int arch);
+      return arch >= 0 && hold_count[tag][arch] > 0;
+    endfunction
+
+    function bit held_any(bit [7:0] tag);
+      return hold_total[tag] > 0;
+    endfunction
+
+    // rename's tag-reuse rule, checked at every hand-out and push; a free held tag may be pushed
     function void check_reuse(bit [7:0] tag, int arch, string where);
       if (model.store_names(tag)) fail($sformatf("%s tag %0d while a store entry names it", where, tag));
-      if (arch >= 0 && model.store_writes(5'(arch), tag))
-        fail($sformatf("%s tag %0d to a writer of r%0d while a store entry still writes r%0d with it", where, tag, arch, arch));
-      if (arch < 0 && model.store_writes_tag(tag)) fail($sformatf("%s tag %0d while a store entry still writes it", where, tag));
+      if (held(tag, arch))
+        fail($sformatf("%s tag %0d to a writer of r%0d while a stored writer of r%0d holds it", where, tag, arch, arch));
       for (int r = 0; r < 32; r++)
         if (map[r] == tag) fail($sformatf("%s tag %0d while map entry r%0d names it", where, tag, r));
       if (tag >= PHYS_REGS) fail($sformatf("%s tag %0d beyond the tracked registers", where, tag));
     endfunction
 
-    // A tag that a store entry still writes for the same register is not given to that register again,
-    // because the entry's reinsertion would rewrite the new owner's consumers.
+    // A held tag is not given to a writer of the register that it is held for, because the stored writer's
+    // pair would rewrite the new owner's consumers.
     function int pool_index(int arch);
-      // tags that store entries still write go to rename's own writers first, which keeps them out of the queue
-      foreach (pool[i]) if (model.store_writes_tag(pool[i]) && !model.store_writes(5'(arch), pool[i])) return i;
-      foreach (pool[i]) if (!model.store_writes(5'(arch), pool[i])) return i;
+      // held tags go to rename's own writers of other registers first
+      foreach (pool[i]) if (held_any(pool[i]) && !held(pool[i], arch)) return i;
+      foreach (pool[i]) if (!held(pool[i], arch)) return i;
       return -1;
     endfunction
 
-    // A pushed tag may go to a reinserted uop of any register, so a tag that a store entry still writes is
-    // never pushed.
     function int push_index();
-      foreach (pool[i]) if (!model.store_writes_tag(pool[i])) return i;
-      return -1;
+      return pool.size() > 0 ? 0 : -1;
     endfunction
 
     function void insert_iq(core_uop u);
@@ -519,30 +696,51 @@ package slb_bench_pkg;
 
     // reinserted pairs rewrite waiting sources, the live map and every saved map, each for its own register,
     // because the old tag may already belong to a younger writer of another register
-    function void rewrite(bit [4:0] arch, bit [7:0] old_tag, bit [7:0] new_tag);
+    function void rewrite(bit [4:0] arch, bit [7:0] old_tag, bit [7:0] new_tag, core_uop writer);
+      if (old_tag == new_tag) return;
       rewrite_to[{arch, old_tag}] = new_tag;
+      rewrite_by[{arch, old_tag}] = writer;
       rewrites_any = 1;
     endfunction
 
+    // a pair may rewrite only what its own uop produces
+    function void check_producer(core_uop producer, core_uop writer, bit [4:0] arch, bit [7:0] old_tag, string what);
+      if (producer == writer) return;
+      fail($sformatf("the pair of age %0d (r%0d, %0d to %0d) rewrites %s, whose producer is %s",
+                     writer == null ? 0 : writer.age, arch, old_tag, rewrite_to[{arch, old_tag}], what,
+                     producer == null ? "the reset's map" : $sformatf("age %0d", producer.age)));
+    endfunction
+
     function void apply_rewrites();
       if (!rewrites_any) return;
       foreach (iq[i]) rewrite_uop(iq[i]);
       foreach (executing[i]) rewrite_uop(executing[i]);
-      for (int r = 0; r < 32; r++) if (rewrite_to.exists({5'(r), map[r]})) map[r] = rewrite_to[{5'(r), map[r]}];
+      for (int r = 0; r < 32; r++)
+        if (rewrite_to.exists({5'(r), map[r]})) begin
+          check_producer(map_writer[r], rewrite_by[{5'(r), map[r]}], 5'(r), map[r], $sformatf("map entry r%0d", r));
+          map[r] = rewrite_to[{5'(r), map[r]}];
+        end
       prune_branches();
       foreach (live_branches[i]) begin
         core_uop b;
         b = live_branches[i];
         for (int r = 0; r < 32; r++)
-          if (rewrite_to.exists({5'(r), b.saved_map[r]})) b.saved_map[r] = rewrite_to[{5'(r), b.saved_map[r]}];
+          if (rewrite_to.exists({5'(r), b.saved_map[r]})) begin
+            check_producer(b.saved_writer[r], rewrite_by[{5'(r), b.saved_map[r]}], 5'(r), b.saved_map[r],
+                           $sformatf("r%0d in the map saved by the branch of age %0d", r, b.age));
+            b.saved_map[r] = rewrite_to[{5'(r), b.saved_map[r]}];
+          end
       end
       rewrite_to.delete();
+      rewrite_by.delete();
       rewrites_any = 0;
     endfunction
 
     function void rewrite_uop(core_uop u);
       for (int s = 0; s < 2; s++)
         if (u.src_valid[s] && !u.src_value[s] && rewrite_to.exists({u.src_arch[s], u.src_tag[s]})) begin
+          check_producer(u.src_producer[s], rewrite_by[{u.src_arch[s], u.src_tag[s]}], u.src_arch[s], u.src_tag[s],
+                         $sformatf("source %0d of age %0d", s, u.age));
           u.src_tag[s] = rewrite_to[{u.src_arch[s], u.src_tag[s]}];
           u.src_mark[s] = 0;
         end
@@ -617,9 +815,10 @@ package slb_bench_pkg;
       mispredict_forced(in);
       issue();
       if ((now & 7) == 0) collect_free_tags();
-      // rename pushes free tags ahead of its own allocations
+      // rename pushes free tags ahead of its own allocations, unless a directed case breaks that duty
+      if (allocate_first) rename(in);
       push_tags(in);
-      rename(in);
+      if (!allocate_first) rename(in);
       return_credits(in);
       choose_lookups(in);
     endfunction
@@ -629,6 +828,11 @@ package slb_bench_pkg;
       // a drained destination becomes free to rename only once the block has released it
       for (int lane = 0; lane < 4; lane++)
         if (view.release_valid[lane]) release_wait[view.release_tag[lane*8 +: 8]] = 0;
+      // A hold ends when its tag is taken, which only a valid lane with a destination shows. The other
+      // lanes carry new tag 0 or a stale one.
+      for (int lane = 0; lane < 4; lane++)
+        if (holds_end_on_any_lane || view.reinsert_valid[lane] && view.reinsert_dest_valid[lane])
+          holds_end_on_tag(view.reinsert_new_tag[lane*8 +: 8]);
       for (int lane = 0; lane < 4; lane++) begin
         core_uop u;
         bit [11:0] age;
@@ -654,12 +858,14 @@ package slb_bench_pkg;
         end
         u = in_store[age];
         in_store.delete(age);
+        hold_end(u);
         u.reinsertions++;
+        u.reinsert_cycle = now;
         u.credit_held = credit_on_leave;
         if (view.reinsert_dest_valid[lane]) begin
-          rewrite(view.reinsert_dest_arch[lane*5 +: 5], old_tag, new_tag);
-          successor[old_tag] = new_tag;
-          successor_valid[old_tag] = 1;
+          u.pair_old_tag = old_tag;
+          if (old_tag == new_tag) pairs_reclaimed++;
+          rewrite(view.reinsert_dest_arch[lane*5 +: 5], old_tag, new_tag, u);
           u.dest_tag = new_tag;
         end
         for (int s = 0; s < 2; s++) begin
@@ -675,6 +881,27 @@ package slb_bench_pkg;
         u.ready_cycle = now + 1;
         arrived.push_back(u);
       end
+      // an issue queue that applies the pairs of the last cycle to the lanes of this one, for a directed case
+      if (pair_on_next_lanes)
+        foreach (arrived[i])
+          for (int s = 0; s < 2; s++)
+            foreach (late_pairs[k])
+              if (arrived[i].src_valid[s] && !arrived[i].src_value[s] && late_pairs[k] == {arrived[i].src_arch[s], arrived[i].src_tag[s]}) begin
+                if (arrived[i].src_producer[s] != late_pairs_by[k])
+                  fail($sformatf("the pair of age %0d (r%0d, %0d to %0d) of the last cycle rewrites source %0d of age %0d, whose producer is %s",
+                                 late_pairs_by[k].age, late_pairs[k][12:8], late_pairs[k][7:0], late_pairs_to[k], s, arrived[i].age,
+                                 arrived[i].src_producer[s] == null ? "the reset's map" : $sformatf("age %0d", arrived[i].src_producer[s].age)));
+                arrived[i].src_tag[s] = late_pairs_to[k];
+                break;
+              end
+      late_pairs.delete();
+      late_pairs_to.delete();
+      late_pairs_by.delete();
+      foreach (rewrite_to[key]) begin
+        late_pairs.push_back(key);
+        late_pairs_to.push_back(rewrite_to[key]);
+        late_pairs_by.push_back(rewrite_by[key]);
+      end
       apply_rewrites();
       foreach (arrived[i]) insert_iq(arrived[i]);
     endfunction
@@ -693,6 +920,8 @@ package slb_bench_pkg;
         if (wake_at[e] == now) begin
           foreach (epoch_tags[e][i]) wake(epoch_tags[e][i]);
           epoch_tags[e].delete();
+          foreach (epoch_loads[e][i]) epoch_loads[e][i].written = 1;
+          epoch_loads[e].delete();
           wake_at[e] = -1;
         end
       if (epoch < 0) return;
@@ -704,6 +933,8 @@ package slb_bench_pkg;
       if (wake_delay == 0) begin
         foreach (epoch_tags[epoch][i]) wake(epoch_tags[epoch][i]);
         epoch_tags[epoch].delete();
+        foreach (epoch_loads[epoch][i]) epoch_loads[epoch][i].written = 1;
+        epoch_loads[epoch].delete();
       end else begin
         wake_at[epoch] = now + wake_delay;
       end
@@ -754,6 +985,7 @@ package slb_bench_pkg;
             epoch_return_at[epoch] = now + random.range(return_min, return_max);
           end
           epoch_tags[epoch].push_back(u.dest_tag);
+          epoch_loads[epoch].push_back(u);
           misses++;
           u.state = STATE_DONE;
           continue;
@@ -763,6 +995,7 @@ package slb_bench_pkg;
         if (u.dest_valid) tag_ready[u.dest_tag] = 1;
         if (u.dest_valid) wake(u.dest_tag);
         u.state = STATE_DONE;
+        u.written = 1;
       end
       executing = still;
 
@@ -795,10 +1028,14 @@ package slb_bench_pkg;
       foreach (executing[i]) if (age_younger(executing[i].age, b.age)) squash(executing[i]);
       foreach (in_store[age]) if (age_younger(age, b.age)) ages.push_back(age);
       foreach (ages[i]) begin
+        hold_end(in_store[ages[i]]);
         squash(in_store[ages[i]]);
         in_store.delete(ages[i]);
       end
-      for (int r = 0; r < 32; r++) map[r] = b.saved_map[r];
+      for (int r = 0; r < 32; r++) begin
+        map[r] = b.saved_map[r];
+        map_writer[r] = b.saved_writer[r];
+      end
       for (int r = 0; r < 32; r++) if (map[r] == watch_tag) $display("watch %0d: map r%0d restored to the tag by branch %0d", now, r, b.age);
       next_age = b.age + 1;
       rename_stall_until = now + 2;
@@ -899,8 +1136,7 @@ package slb_bench_pkg;
       bit [11:0] oldest;
       lanes = 0;
       if (!rename_enable || now <= rename_stall_until) return;
-      pushable = 0;
-      foreach (pool[i]) if (!model.store_writes_tag(pool[i])) pushable++;
+      pushable = pool.size();
       if (iq.size() >= iq_limit) return;
       if ((now & 15) == 0) oldest_known = oldest_live(oldest_cached);
       if (oldest_known) begin
@@ -934,6 +1170,7 @@ package slb_bench_pkg;
           u.src_valid[s] = t.src_arch[s] >= 0;
           u.src_arch[s] = u.src_valid[s] ? t.src_arch[s][4:0] : 5'(random.below(32));
           u.src_tag[s] = u.src_valid[s] ? map[u.src_arch[s]] : 8'(random.below(256));
+          u.src_producer[s] = u.src_valid[s] ? map_writer[u.src_arch[s]] : null;
           u.src_value[s] = 0;
           u.src_mark[s] = 0;
           u.value[s] = random.next();
@@ -946,13 +1183,19 @@ package slb_bench_pkg;
           index = pool_index(u.dest_arch);
           u.dest_tag = pool[index];
           pool.delete(index);
-          if (!model.store_writes_tag(u.dest_tag)) pushable--;
+          pushable--;
           if (u.dest_tag == watch_tag) $display("watch %0d: core renames age %0d kind %0d arch %0d onto the tag", now, u.age, u.kind, t.dest_arch);
           check_reuse(u.dest_tag, u.dest_arch, "rename hands out");
+          if (held_any(u.dest_tag)) released_lent++;
+          u.previous_writer = map_writer[u.dest_arch];
+          u.previous_tag = map[u.dest_arch];
+          u.keeps_previous = 1;
+          keepers.push_back(u);
           tag_state[u.dest_tag] = TAG_USED;
           tag_ready[u.dest_tag] = 0;
           allocated_cycle[u.dest_tag] = now;
           map[u.dest_arch] = u.dest_tag;
+          map_writer[u.dest_arch] = u;
           in.allocate_valid[lanes] = 1;
           in.allocate_tag[lanes*8 +: 8] = u.dest_tag;
           recent_dest.push_back(u.dest_arch);
@@ -963,7 +1206,10 @@ package slb_bench_pkg;
         if (u.kind == KIND_BRANCH) begin
           u.owns_checkpoint = !t.plain;
           u.checkpoint = t.plain ? 6'(t.checkpoint) : 6'(branch_tags.pop_front());
-          for (int r = 0; r < 32; r++) u.saved_map[r] = map[r];
+          for (int r = 0; r < 32; r++) begin
+            u.saved_map[r] = map[r];
+            u.saved_writer[r] = map_writer[r];
+          end
           live_branches.push_back(u);
         end else begin
           u.checkpoint = 6'(random.below(64));
@@ -1184,6 +1430,7 @@ package slb_bench_pkg;
           end
           chosen[j].state = STATE_STORE;
           in_store[chosen[j].age] = chosen[j];
+          hold_start(chosen[j]);
         end
       if (accepted) foreach (group_dests[k]) lookup_due.push_back(group_dests[k]);
       group_dests.delete();
diff --git a/tb/slb_tb.sv b/tb/slb_tb.sv
index d3daac3..a75d921 100644
--- a/tb/slb_tb.sv
+++ b/tb/slb_tb.sv
@@ -28,6 +28,11 @@ module slb_tb;
   int     watch_age = -1;
   bit     trace_ring = 0;
   longint trace_to = -1;
+  // deliberate faults of the core, to see the liveness cases fail
+  bit     hold_any_lane = 0;
+  bit     late_pair = 0;
+  bit     allocate_first = 0;
+  bit     early_free = 0;
 
   logic         core_clk = 0;
   logic         ring_clk = 0;
@@ -765,6 +770,10 @@ module slb_tb;
     core.lookup_after_drain = 1;
     core.lookup_sweep = 1;
     core.compare_new_epoch = 0;
+    core.holds_end_on_any_lane = hold_any_lane;
+    core.pair_on_next_lanes = late_pair;
+    core.allocate_first = allocate_first;
+    core.early_free = early_free;
   endfunction
 
   int misses_at_start = 0;
@@ -2344,7 +2353,7 @@ module slb_tb;
     begin
       bit spare;
       spare = 0;
-      foreach (core.pool[i]) if (model.store_writes_tag(core.pool[i]) && !model.store_writes(5'd15, core.pool[i])) spare = 1;
+      foreach (core.pool[i]) if (core.held_any(core.pool[i]) && !core.held(core.pool[i], 15)) spare = 1;
       core.pool.insert(spare ? 0 : 1, writer_old_tag);
     end
     mispredict("b", 1);
@@ -2684,6 +2693,10 @@ module slb_tb;
     check(core.find("u").src_tag[0] == core.find("p").dest_tag, "u was not rewritten to p's new tag");
     settle(2000);
     check_counters_quiet();
+
+    test_liveness_taken();
+    test_liveness_no_dest();
+    test_liveness_waiting();
   endtask
 
   // random traffic with every transfer mixed in
@@ -2779,18 +2792,27 @@ module slb_tb;
   // them further back keeps its new tag until the end of the pass. The stores behind the misses of r31
   // keep their loads' tags, so that rename has no free tag left but those of the stored writers, and the
   // writers of r31 renamed after the return read r30, whose writer is the last of the writers.
+  // without +early_free the reset map's 31 tags stay the previous tags of the first writers of r1 to
+  // r31 until those complete after the return, so the loads of r31 leave them out
   task automatic test_liveness();
     int loads;
     int entries;
     int last_count;
     int quiet;
     int waited;
+    int lent;
+    int free_tags;
+    int released;
+    int pass_ended;
+    bit in_pass;
     longint return_cycle;
 
     start_case("liveness.stored_writer_tags");
-    // the free tags after the reset, less the queue's and those of the writers below, plus the 31 that
-    // the reset's map frees
+    lent = core.released_lent;
+    // the free tags after the reset, less the queue's and those of the writers below, plus the reset
+    // map's 31 where rename frees them at their last read
     loads = PHYS_REGS - FREE_DEPTH - 59;
+    if (!early_free) loads -= 31;
     add(load(1, 0, 0));
     for (int r = 2; r <= 30; r++) add(alu(r, 1));
     for (int r = 2; r <= 30; r++) add(store(r, 1));
@@ -2808,15 +2830,25 @@ module slb_tb;
 
     // each keeps its tag while it waits, and the store behind the last miss keeps the tag that r31 held
     for (int i = 0; i < 20; i++) add(alu(31, 30));
+    lent = core.released_lent - lent;
+    free_tags = core.pool.size();
+    released = 0;
+    foreach (core.pool[i]) if (core.held_any(core.pool[i])) released++;
     return_epoch(0);
     return_cycle = cycle - 1;
+    $display("liveness: %0d entries at the return in cycle %0d, rename lent %0d released tags before it and holds %0d free tags, %0d of them released by stored writers",
+             entries, return_cycle, lent, free_tags, released);
 
     last_count = model.reinserted;
     quiet = 0;
     waited = 0;
+    pass_ended = 0;
+    in_pass = 0;
     while (!(core.idle() && model.occupancy() == 0 && !model.pass_active()) && quiet < 400 && waited < 4000) begin
       @(cycle_done);
       waited++;
+      if (model.pass_active()) in_pass = 1;
+      else if (in_pass && pass_ended == 0) pass_ended = waited;
       if (model.reinserted != last_count || model.pass_count == 0) begin
         last_count = model.reinserted;
         quiet = 0;
@@ -2831,11 +2863,14 @@ module slb_tb;
       return;
     end
     check(waited < 4000, "the slice and the uops behind it did not complete within 4,000 cycles of the return");
+    if (waited < 4000)
+      $display("liveness: the pass ended %0d cycles after the return, and the slice and the uops behind it completed %0d cycles after it",
+               pass_ended, waited);
     settle(2000);
     check_counters_quiet();
   endtask
 
-  function void report_stalled_pass(longint return_cycle, int entries, int quiet);
+  function void report_stalled_pass(longint return_cycle, int entries, int quiet, int epoch = 0);
     string held;
     int released;
     int dests;
@@ -2855,11 +2890,381 @@ module slb_tb;
     end
     dests = 0;
     for (int i = 0; i < 4 && i < model.store.size(); i++) if (model.store[i].dest_valid) dests++;
-    fail($sformatf("watchdog: the pass started by the return of epoch 0 in cycle %0d has reinserted nothing for %0d cycles, with %0d of its %0d entries left and age %0d at its head (a group with %0d destinations); the block's queue holds %0d tags, epochs outstanding %b%b%b%b, and rename holds %0d free tags, %0d of them released by stored writers:%s",
-                   return_cycle, quiet, model.pass_count, entries, model.store[0].age, dests, model.free_queue.size(),
+    fail($sformatf("watchdog: the pass started by the return of epoch %0d in cycle %0d has reinserted nothing for %0d cycles, with %0d of its %0d entries left and age %0d at its head (a group with %0d destinations); the block's queue holds %0d tags, epochs outstanding %b%b%b%b, and rename holds %0d free tags, %0d of them released by stored writers:%s",
+                   epoch, return_cycle, quiet, model.pass_count, entries, model.store[0].age, dests, model.free_queue.size(),
                    core.epoch_out[3], core.epoch_out[2], core.epoch_out[1], core.epoch_out[0], core.pool.size(), released, held));
+    $display("  tags at the stall: %s", core.tag_census());
+    core.dump(24);
+  endfunction
+
+  // Tag liveness cases of revisions slb_liveness and slb_sqr_liveness. In each, a load of r1 misses on
+  // epoch 0 and 16 writers of r10 to r25 lead the slice, so that they take the 16 tags that rename pushed
+  // after the reset, and the next dest lanes of the pass take the tags that rename pushes in pool order.
+  task automatic liveness_prologue();
+    add(load(1, 0, 0));
+    for (int i = 0; i < 16; i++) add(alu(10 + i, 1));
+  endtask
+
+  function bit [7:0] spare_tag(bit [7:0] taken [$]);
+    foreach (core.pool[i]) begin
+      bit used;
+      used = core.held_any(core.pool[i]);
+      foreach (taken[k]) if (taken[k] == core.pool[i]) used = 1;
+      if (!used) return core.pool[i];
+    end
+    fail("no spare tag in rename's pool");
+    return 0;
   endfunction
 
+  // the given tags go to the front of rename's pool in this order, so that they are pushed or handed out first
+  task automatic pool_front(bit [7:0] tags [$]);
+    foreach (tags[i]) `WAIT_UNTIL(pool_holds(tags[i]), 100, $sformatf("tag %0d to be free", tags[i]))
+    for (int i = tags.size() - 1; i >= 0; i--) begin
+      foreach (core.pool[k]) if (core.pool[k] == tags[i]) begin
+        core.pool.delete(k);
+        break;
+      end
+      core.pool.push_front(tags[i]);
+    end
+  endtask
+
+  // L-1: a held tag that rename pushed while nothing named it is taken in its stored writer's pass
+  task automatic test_liveness_taken();
+    core_uop w;
+    core_uop w2;
+    core_uop z;
+    core_uop z2;
+    core_uop c;
+    bit [7:0] tag;
+    bit [7:0] tag2;
+    bit [7:0] order [$];
+
+    // by an earlier lane of the writer's group, for another register
+    start_case("liveness.taken_earlier_lane");
+    liveness_prologue();
+    add(alu(3, 1, -1, "z"));
+    add(alu(4, 1, -1, "w"));
+    add(store(1, 0));
+    add(store(1, 0));
+    add(alu(4, 0));
+    drains_after_misses(1);
+    `WAIT_UNTIL(model.occupancy() == 20, 300, "twenty entries")
+    w = core.find("w");
+    z = core.find("z");
+    tag = w.dest_tag;
+    order = '{tag};
+    pool_front(order);
+    check(core.held(tag, 4), $sformatf("w's tag %0d is not held for r4", tag));
+    return_epoch(0);
+    `WAIT_UNTIL(w.reinsertions == 1, 200, "w's pair")
+    check(z.dest_tag == tag && z.reinsert_cycle == w.reinsert_cycle, $sformatf("z took tag %0d, not w's old tag %0d in w's group", z.dest_tag, tag));
+    check(w.pair_old_tag == w.dest_tag, $sformatf("w's pair has old tag %0d, expected its new tag %0d", w.pair_old_tag, w.dest_tag));
+    settle(1000);
+
+    // by a later lane of the writer's group, for the same register, with that lane's consumer beside it
+    start_case("liveness.taken_later_lane");
+    liveness_prologue();
+    add(alu(5, 1, -1, "w"));
+    add(alu(5, 1, -1, "z"));
+    add(held(alu(6, 5, -1, "c")));
+    add(store(1, 0));
+    drains_after_misses(1);
+    `WAIT_UNTIL(model.occupancy() == 20, 300, "twenty entries")
+    w = core.find("w");
+    z = core.find("z");
+    c = core.find("c");
+    tag = w.dest_tag;
+    order = '{tag};
+    order.push_front(spare_tag(order));
+    pool_front(order);
+    return_epoch(0);
+    `WAIT_UNTIL(w.reinsertions == 1, 200, "w's pair")
+    wait_cycles(4);
+    check(z.dest_tag == tag && z.reinsert_cycle == w.reinsert_cycle, $sformatf("z took tag %0d, not w's old tag %0d in w's group", z.dest_tag, tag));
+    check(w.pair_old_tag == w.dest_tag, $sformatf("w's pair has old tag %0d, expected its new tag %0d", w.pair_old_tag, w.dest_tag));
+    check(c.src_tag[0] == tag, $sformatf("z's consumer names tag %0d, expected z's new tag %0d", c.src_tag[0], tag));
+    settle(1000);
+
+    // by the group after the writer's, which reinserts the writer's register with the consumer beside it; the
+    // tag is still in the queue at the writer's pair, which is sent as in release 1.0
+    start_case("liveness.taken_next_group");
+    liveness_prologue();
+    add(alu(3, 1));
+    add(alu(4, 1));
+    add(alu(6, 1));
+    add(alu(7, 1, -1, "w"));
+    add(alu(7, 1, -1, "z"));
+    add(held(alu(8, 7, -1, "c")));
+    add(store(1, 0));
+    add(store(1, 0));
+    drains_after_misses(1);
+    `WAIT_UNTIL(model.occupancy() == 24, 300, "24 entries")
+    w = core.find("w");
+    z = core.find("z");
+    c = core.find("c");
+    tag = w.dest_tag;
+    order = '{tag};
+    repeat (4) order.push_front(spare_tag(order));
+    pool_front(order);
+    return_epoch(0);
+    `WAIT_UNTIL(z.reinsertions == 1, 200, "z's reinsertion")
+    wait_cycles(4);
+    check(z.dest_tag == tag && z.reinsert_cycle == w.reinsert_cycle + 1,
+          $sformatf("z took tag %0d in cycle %0d, not w's old tag %0d in the cycle after w", z.dest_tag, z.reinsert_cycle, tag));
+    check(w.pair_old_tag == tag, $sformatf("w's pair has old tag %0d, expected its drained tag %0d", w.pair_old_tag, tag));
+    check(c.src_tag[0] == tag, $sformatf("z's consumer names tag %0d, expected z's new tag %0d", c.src_tag[0], tag));
+    settle(1000);
+
+    // by the group before each writer's, for the same register; a consumer of the first taker waits in the
+    // issue queue at the pair of the second writer
+    start_case("liveness.taken_earlier_group");
+    liveness_prologue();
+    add(alu(3, 1, -1, "z"));
+    add(alu(4, 1, -1, "z2"));
+    add(store(1, 0));
+    add(store(1, 0));
+    add(alu(3, 1, -1, "w"));
+    add(held(alu(9, 4, -1, "c")));
+    add(store(1, 0));
+    add(store(1, 0));
+    add(alu(4, 1, -1, "w2"));
+    for (int i = 0; i < 3; i++) add(store(1, 0));
+    add(alu(3, 0));
+    add(alu(4, 0));
+    drains_after_misses(1);
+    `WAIT_UNTIL(model.occupancy() == 28, 300, "28 entries")
+    w = core.find("w");
+    w2 = core.find("w2");
+    z = core.find("z");
+    z2 = core.find("z2");
+    c = core.find("c");
+    tag = w.dest_tag;
+    tag2 = w2.dest_tag;
+    order = '{tag, tag2};
+    pool_front(order);
+    return_epoch(0);
+    `WAIT_UNTIL(w2.reinsertions == 1, 200, "w2's pair")
+    wait_cycles(4);
+    check(z.dest_tag == tag && z2.dest_tag == tag2, $sformatf("z and z2 took tags %0d and %0d, expected %0d and %0d", z.dest_tag, z2.dest_tag, tag, tag2));
+    check(w.reinsert_cycle == z.reinsert_cycle + 1 && w2.reinsert_cycle == z.reinsert_cycle + 2,
+          $sformatf("z, w and w2 reinserted in cycles %0d, %0d and %0d, expected three in a row", z.reinsert_cycle, w.reinsert_cycle, w2.reinsert_cycle));
+    check(w.pair_old_tag == w.dest_tag && w2.pair_old_tag == w2.dest_tag,
+          $sformatf("the pairs of w and w2 have old tags %0d and %0d, expected their new tags %0d and %0d", w.pair_old_tag, w2.pair_old_tag, w.dest_tag, w2.dest_tag));
+    check(c.src_tag[0] == tag2, $sformatf("z2's consumer names tag %0d, expected z2's new tag %0d", c.src_tag[0], tag2));
+    settle(1000);
+    check_counters_quiet();
+  endtask
+
+  // L-2: reinserted lanes without a destination carry new tag 0, which ends no hold of tag 0
+  task automatic test_liveness_no_dest();
+    core_uop w;
+    core_uop y;
+    core_uop c;
+    bit [7:0] order [$];
+
+    start_case("liveness.no_destination_lanes");
+    add(alu(0, 2));
+    wait_renamed();
+    `WAIT_UNTIL(core.idle() && pool_holds(8'd0), 100, "tag 0 to be free")
+    // the load takes a spare tag and w takes tag 0
+    order = '{8'd0};
+    order.push_front(spare_tag(order));
+    pool_front(order);
+    add(load(1, 0, 0));
+    for (int i = 0; i < 16; i++) add(store(1, 0));
+    add(alu(2, 1, -1, "w"));
+    add(alu(2, 0));
+    for (int i = 0; i < 3; i++) add(store(1, 0));
+    drains_after_misses(1);
+    `WAIT_UNTIL(model.occupancy() == 20, 300, "twenty entries")
+    w = core.find("w");
+    check(w.dest_tag == 8'd0, $sformatf("w took tag %0d, expected 0", w.dest_tag));
+    `WAIT_UNTIL(pool_holds(8'd0), 100, "w's tag to be free")
+
+    // the stores are reinserted and the pass waits for a credit with w at its head
+    core.credit_hold = 1;
+    return_epoch(0);
+    `WAIT_UNTIL(model.reinserted == 16, 100, "the stores ahead of w")
+    wait_cycles(4);
+    check(model.reinserted == 16 && w.reinsertions == 0, "w was reinserted without a credit");
+    check(core.held(8'd0, 2), "the hold of tag 0 for r2 ended on lanes without a destination");
+
+    // a new writer of r2 with a consumer that waits on it, while tag 0 heads the pool
+    order = '{8'd0};
+    pool_front(order);
+    add(held(alu(2, 1, -1, "y")));
+    add(alu(3, 2, -1, "c"));
+    wait_renamed();
+    y = core.find("y");
+    c = core.find("c");
+    check(y.dest_tag != 8'd0, "rename handed tag 0 to a writer of r2 while w holds it");
+    core.credit_hold = 0;
+    `WAIT_UNTIL(w.reinsertions == 1, 100, "w's pair")
+    wait_cycles(2);
+    check(w.pair_old_tag == 8'd0, $sformatf("w's pair has old tag %0d, expected 0", w.pair_old_tag));
+    check(c.src_tag[0] == y.dest_tag, $sformatf("y's consumer names tag %0d, expected y's tag %0d", c.src_tag[0], y.dest_tag));
+    settle(1000);
+    check_counters_quiet();
+  endtask
+
+  // A consumer that waits on a stored writer's released tag while rename is short of tags (protocol models,
+  // replay messages_waiting_consumer). The 16 writers of the prologue take the queue's tags, and w, the
+  // next writer, needs a tag that rename pushes during the pass. The writers' released tags are lent to
+  // rename's own uops, and stores behind w keep the writers' new tags, except the first writer's. c waits
+  // in the issue queue on w's released tag, loads that miss on epoch 1 take every other tag, and writers of
+  // r3 that wait on c are renamed during the pass. The first writer's new tag is then the only tag that the
+  // pass frees before w leaves, and it must reach the queue rather than a writer of r3.
+  task automatic test_liveness_waiting();
+    core_uop w;
+    core_uop c;
+    int entries;
+    int last_count;
+    int quiet;
+    int waited;
+    int loads;
+    longint return_cycle;
+
+    start_case("liveness.waiting_consumer");
+    liveness_prologue();
+    add(alu(2, 1, -1, "w"));
+    for (int i = 1; i < 16; i++) add(store(10 + i, 0));
+    for (int i = 0; i < 16; i++) add(alu(10 + i, 0));
+    drains_after_misses(1);
+    `WAIT_UNTIL(model.occupancy() == 32, 300, "32 entries")
+    w = core.find("w");
+    core.drain_enable = 0;
+    add(alu(2, 2, -1, "c"));
+    wait_renamed();
+    c = core.find("c");
+    check(c.src_tag[0] == w.dest_tag, "c does not name w's released tag");
+
+    // every free tag goes to a load that misses on epoch 1
+    loads = 0;
+    for (int round = 0; round < 8 && (core.pool.size() > 0 || round == 0); round++) begin
+      wait_cycles(10);
+      repeat (core.pool.size()) begin
+        add(load(31, 0, 1));
+        loads++;
+      end
+      wait_renamed();
+    end
+    `WAIT_UNTIL(core.misses - misses_at_start == 1 + loads, 200, "the loads of epoch 1 to miss")
+    wait_cycles(10);
+    check(core.pool.size() == 0, $sformatf("rename keeps %0d free tags after %0d loads", core.pool.size(), loads));
+    entries = model.occupancy();
+
+    return_epoch(0);
+    return_cycle = cycle - 1;
+    for (int i = 0; i < 8; i++) add(alu(3, 2));
+    last_count = model.reinserted;
+    quiet = 0;
+    waited = 0;
+    while (model.pass_active() && quiet < 400 && waited < 2000) begin
+      @(cycle_done);
+      waited++;
+      if (model.reinserted != last_count || model.pass_count == 0) begin
+        last_count = model.reinserted;
+        quiet = 0;
+      end else begin
+        quiet++;
+      end
+    end
+    if (quiet >= 400) begin
+      report_stalled_pass(return_cycle, entries, quiet);
+      core.plan.delete();
+      reset_core(3);
+      return;
+    end
+    check(w.reinsertions == 1 && c.src_tag[0] == w.dest_tag, "w's pair did not reach its waiting consumer");
+    settle(3000);
+    check_counters_quiet();
+  endtask
+
+  // P-1: w waits on epoch 2 when the pass of epoch 1 ends, and the writers of r2 to r16 after it take
+  // the queue's tags. A writer of each of those registers that waits on w keeps the new tag as its
+  // previous tag, and a branch that waits on w names the older tags in its saved map, so the pass of
+  // epoch 2 starts with fewer tags than w's group needs. The case stops on its watchdog while R-2 is
+  // open, so it is in no run list.
+  task automatic test_short_start();
+    int loads;
+    int entries;
+    int last_count;
+    int quiet;
+    int waited;
+    bit [11:0] oldest;
+    longint return_cycle;
+
+    start_case("short_start.waiting_uop");
+    add(load(30, 0, 1));
+    add(load(31, 0, 2));
+    add(alu(1, 30, 31, "w"));
+    for (int r = 17; r <= 19; r++) add(alu(r, 1));
+    add(branch(1));
+    for (int r = 2; r <= 16; r++) add(alu(r, 30));
+    // two stores behind each writer that waits on w, so that no group of the first pass needs more
+    // tags than the pairs before it freed
+    for (int r = 2; r <= 16; r++) begin
+      add(alu(r, 1));
+      repeat (2) begin
+        add(load(31, 0, 2));
+        add(store(31));
+      end
+    end
+    drains_after_misses(32);
+    `WAIT_UNTIL(model.occupancy() == 65, 1000, "the slice to drain")
+
+    // every free tag goes to a load that misses on epoch 2
+    loads = 0;
+    for (int round = 0; round < 8 && (core.pool.size() > 0 || round == 0); round++) begin
+      wait_cycles(10);
+      repeat (core.pool.size()) begin
+        add(load(31, 0, 2));
+        add(store(31));
+        loads++;
+      end
+      drains_after_misses(32 + loads);
+    end
+    `WAIT_UNTIL(model.occupancy() == 65 + loads, 1000, "the stores of epoch 2 to drain")
+    wait_cycles(10);
+    check(core.pool.size() == 0, $sformatf("rename keeps %0d free tags after %0d loads", core.pool.size(), loads));
+
+    return_epoch(1);
+    `WAIT_UNTIL(!model.pass_active() && model.occupancy() == 50 + loads && core.iq.size() == 0, 2000,
+                "the pass of epoch 1 to end and w to drain again")
+    wait_cycles(10);
+    entries = model.occupancy();
+    $display("short_start: %0d entries after the pass of epoch 1, the block's queue holds %0d tags and rename %0d free tags",
+             entries, model.free_queue.size(), core.pool.size());
+
+    return_epoch(2);
+    return_cycle = cycle - 1;
+    last_count = model.reinserted;
+    quiet = 0;
+    waited = 0;
+    while (model.pass_active() && quiet < 400 && waited < 4000) begin
+      @(cycle_done);
+      waited++;
+      if (model.reinserted != last_count || model.pass_count == 0) begin
+        last_count = model.reinserted;
+        quiet = 0;
+      end else begin
+        quiet++;
+      end
+    end
+    if (quiet >= 400) begin
+      void'(core.oldest_live(oldest));
+      $display("short_start: age %0d heads the store, the oldest uop that has not completed is age %0d, and rename holds %0d free tags",
+               model.store[0].age, oldest, core.pool.size());
+      report_stalled_pass(return_cycle, entries, quiet, 2);
+      core.plan.delete();
+      reset_core(3);
+      return;
+    end
+    $display("short_start: the pass of epoch 2 ended %0d cycles after the return", waited);
+    settle(3000);
+    check_counters_quiet();
+  endtask
+
   // each reset alone in mid-traffic, and an access in the first cycle after it
   task automatic test_resets();
     bit [15:0] value;
@@ -3088,6 +3493,8 @@ module slb_tb;
     $display("core: %0d renamed, %0d drained, %0d reinserted, %0d misses, %0d returns, %0d mispredicts (%0d forced), %0d lookups after drains, %0d ring checks",
              core.renamed, core.drained, core.reinserted, core.misses, core.returns, core.mispredicts, core.restore_mispredicts,
              core.lookups_after_drain, ring_checks);
+    $display("rename: %0d pairs with the new tag as the old one, %0d holds ended by a take, %0d released tags lent, %0d previous tags freed before their writers completed",
+             core.pairs_reclaimed, core.holds_ended_by_take, core.released_lent, core.early_frees);
     if (errors + model.errors + core.errors == 0 && model.checks > 0) $display("BENCH PASS");
     else begin
       $display("%0d bench errors, %0d model errors, %0d core errors", errors, model.errors, core.errors);
@@ -3103,6 +3510,10 @@ module slb_tb;
     void'($value$plusargs("watch_tag=%d", watch_tag));
     void'($value$plusargs("watch_age=%d", watch_age));
     trace_ring = $test$plusargs("trace_ring");
+    hold_any_lane = $test$plusargs("hold_any_lane");
+    late_pair = $test$plusargs("late_pair");
+    allocate_first = $test$plusargs("allocate_first");
+    early_free = $test$plusargs("early_free");
     void'($value$plusargs("trace_to=%d", trace_to));
     random = new(64'(seed) + 64'd77);
     ring_registers = new();
@@ -3119,6 +3530,10 @@ module slb_tb;
       "recovery": test_recovery();
       "credits": test_credits();
       "liveness": test_liveness();
+      "liveness_taken": test_liveness_taken();
+      "liveness_no_dest": test_liveness_no_dest();
+      "liveness_waiting": test_liveness_waiting();
+      "short_start": test_short_start();
       "resets": test_resets();
       "ring": test_ring();
       "random": test_random();
