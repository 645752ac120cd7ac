diff -ruN a/tb/slb_bench_pkg.sv b/tb/slb_bench_pkg.sv
--- a/tb/slb_bench_pkg.sv	2026-12-24 22:44:40.036058346 +0000
+++ b/tb/slb_bench_pkg.sv	2026-12-24 23:36:05.515697516 +0000
@@ -111,6 +111,7 @@
     bit        src_value [2];
     bit        src_mark [2];
     bit [1:0]  src_mark_epoch [2];
+    bit        mark_clear [2];
     bit        drain_poisoned [2];
     bit [1:0]  drain_epoch [2];
     bit [63:0] value [2];
@@ -305,6 +306,8 @@
     bit  pair_on_next_lanes = 0;
     bit  allocate_first = 0;
     bit  early_free = 0;
+    bit  relook_marks = 1;
+    bit  retire_in_order = 0;
     int  iq_limit = 1400;
     int  hot_registers = 8;
     int  window_limit = 1900;
@@ -369,6 +372,11 @@
     bit [7:0]  lookup_due [$];
     bit [7:0]  sweep = 0;
     int        lookups_after_drain = 0;
+    bit        relook [8];
+    int        relook_cursor = 0;
+    bit        ready_seen = 0;
+    int        relooks = 0;
+    int        marks_dropped = 0;
 
     // drains of this cycle
     core_uop   chosen [$];
@@ -405,6 +413,8 @@
 
     // writers whose previous tags rename keeps until they complete
     core_uop   keepers [$];
+    bit [11:0] retire_age = 0;
+    bit        retire_known = 0;
     int        early_frees = 0;
     int        released_lent = 0;
 
@@ -820,18 +830,44 @@
     function bit previous_tag(core_uop u, output bit [7:0] tag);
       tag = u.previous_tag;
       if (u.previous_writer == null) return 1;
+      // with retirement in order the tag recorded at the earlier writer's last reinsertion stands while it waits again
+      if (retire_in_order && u.previous_writer.state == STATE_STORE && u.previous_writer.reinsertions > 0) begin
+        tag = u.previous_writer.dest_tag;
+        return 1;
+      end
       if (u.previous_writer.state == STATE_STORE || u.previous_writer.state == STATE_SQUASHED) return 0;
       tag = u.previous_writer.dest_tag;
       return 1;
     endfunction
 
+    // A writer that retires in order frees its previous tag only once every older uop has retired. A load
+    // that missed retires only once its epoch's return is at the east pins, when it is written.
     function bit keeping(core_uop u);
-      return u.keeps_previous && !u.written && u.state != STATE_SQUASHED;
+      if (!u.keeps_previous || u.state == STATE_SQUASHED) return 0;
+      if (!u.written) return 1;
+      return retire_in_order && retire_known && !age_younger(retire_age, u.age);
+    endfunction
+
+    function bit oldest_unretired(output bit [11:0] age);
+      core_uop waiting [$];
+      bit found;
+      found = 0;
+      foreach (iq[i]) waiting.push_back(iq[i]);
+      foreach (executing[i]) waiting.push_back(executing[i]);
+      foreach (in_store[a]) waiting.push_back(in_store[a]);
+      for (int e = 0; e < 4; e++) foreach (epoch_loads[e][i]) if (!epoch_loads[e][i].written) waiting.push_back(epoch_loads[e][i]);
+      foreach (waiting[i])
+        if (waiting[i].state != STATE_SQUASHED && (!found || age_younger(age, waiting[i].age))) begin
+          age = waiting[i].age;
+          found = 1;
+        end
+      return found;
     endfunction
 
     function void kept_tags(ref bit kept [256]);
       core_uop still [$];
       for (int t = 0; t < 256; t++) kept[t] = 0;
+      if (retire_in_order) retire_known = oldest_unretired(retire_age);
       foreach (keepers[i]) begin
         bit [7:0] tag;
         if (!keeping(keepers[i])) continue;
@@ -1018,6 +1054,7 @@
           if (u.src_valid[s] && !u.src_value[s] && mark_pending[u.src_tag[s]]) begin
             u.src_mark[s] = 1;
             u.src_mark_epoch[s] = mark_pending_epoch[u.src_tag[s]];
+            u.mark_clear[s] = 0;
           end
       end
       for (int t = 0; t < 256; t++) mark_pending[t] = 0;
@@ -1059,6 +1096,7 @@
     function void phase_a(core_view_t view, ref core_inputs_t in);
       in = '{default: 0};
       mispredict_now = 0;
+      ready_seen = view.drain_ready;
       push_credits += push_credits_next;
       push_credits_next = count_ones({4'b0, view.free_credit});
       sq_credits += sq_credits_next;
@@ -1572,7 +1610,10 @@
     function void choose_lookups(ref core_inputs_t in);
       int used;
       used = 0;
-      for (int i = 0; i < 8; i++) lookup_mine[i] = 0;
+      for (int i = 0; i < 8; i++) begin
+        lookup_mine[i] = 0;
+        relook[i] = 0;
+      end
       if (lookup_after_drain)
         while (lookup_due.size() > 0 && used < 8) begin
           lookup_tags[used] = lookup_due.pop_front();
@@ -1580,6 +1621,24 @@
           lookups_after_drain++;
         end
       lookup_due.delete();
+      // while drain_ready is low, marked sources are looked up again, up to four a cycle
+      if (relook_marks && !ready_seen)
+        for (int step = 0; step < iq.size() && used < 4; step++) begin
+          core_uop u;
+          relook_cursor = relook_cursor + 1 >= iq.size() ? 0 : relook_cursor + 1;
+          u = iq[relook_cursor];
+          for (int s = 0; s < 2 && used < 4; s++) begin
+            bit repeated;
+            if (!u.src_valid[s] || u.src_value[s] || !u.src_mark[s] || u.mark_clear[s]) continue;
+            repeated = 0;
+            for (int k = 0; k < used; k++) if (lookup_tags[k] == u.src_tag[s]) repeated = 1;
+            if (repeated) continue;
+            lookup_tags[used] = u.src_tag[s];
+            relook[used] = 1;
+            relooks++;
+            used++;
+          end
+        end
       // the scan starts where the last one stopped, so that every waiting source gets a turn
       for (int step = 0; step < iq.size() && used < 8; step++) begin
         core_uop u;
@@ -1619,7 +1678,9 @@
       int lanes [$];
 
       for (int i = 0; i < 8; i++)
-        if (lookup_mine[i] && poisoned[i]) mark_consumers(lookup_tags[i], epochs[i*2 +: 2]);
+        if ((lookup_mine[i] || relook[i] && in.lookup_tag[i*8 +: 8] == lookup_tags[i]) && poisoned[i])
+          mark_consumers(lookup_tags[i], epochs[i*2 +: 2]);
+      drop_clear_marks(poisoned, in);
       apply_marks();
 
       chosen.delete();
@@ -1698,6 +1759,41 @@
       group_dests = group_tags;
     endfunction
 
+    // a uop drops its marks once every marked source has read clear on a lookup
+    function void drop_clear_marks(bit [7:0] poisoned, ref core_inputs_t in);
+      bit clear [256];
+      bit any;
+      any = 0;
+      for (int t = 0; t < 256; t++) clear[t] = 0;
+      for (int i = 0; i < 8; i++)
+        if (relook[i] && in.lookup_tag[i*8 +: 8] == lookup_tags[i] && !poisoned[i]) begin
+          clear[lookup_tags[i]] = 1;
+          any = 1;
+        end
+      if (!any) return;
+      foreach (iq[i]) begin
+        core_uop u;
+        bit marked;
+        bit all_clear;
+        u = iq[i];
+        marked = 0;
+        all_clear = 1;
+        for (int s = 0; s < 2; s++) begin
+          if (!u.src_mark[s]) continue;
+          marked = 1;
+          if (clear[u.src_tag[s]]) u.mark_clear[s] = 1;
+          if (!u.mark_clear[s]) all_clear = 0;
+        end
+        if (marked && all_clear) begin
+          for (int s = 0; s < 2; s++) begin
+            u.src_mark[s] = 0;
+            u.mark_clear[s] = 0;
+          end
+          marks_dropped++;
+        end
+      end
+    endfunction
+
     function void drive_lane(core_uop u, int lane, ref core_inputs_t in);
       int other;
       in.drain_valid[lane] = 1;
diff -ruN a/tb/slb_tb.sv b/tb/slb_tb.sv
--- a/tb/slb_tb.sv	2026-12-24 22:44:40.036185825 +0000
+++ b/tb/slb_tb.sv	2026-12-25 00:43:11.117268283 +0000
@@ -801,6 +801,9 @@
     core.sq_store_percent = 0;
     core.sq_predict_percent = 0;
     core.sq_pool_budget = -1;
+    core.credit_on_leave = 0;
+    core.retire_in_order = 0;
+    core.relook_marks = 1;
   endfunction
 
   int misses_at_start = 0;
@@ -2441,8 +2444,10 @@
     wait_renamed();
     `WAIT_UNTIL(core.misses - misses_at_start >= 2 + late, 400, "the misses of the case")
 
-    // epoch 2 returns while the store is empty, and the core keeps the late uop's source marked
+    // Epoch 2 returns while the store is empty, and the core keeps the late uop's source marked. Its
+    // issue queue does not look marked sources up again while drain_ready is low.
     if (late) begin
+      core.relook_marks = 0;
       late_uop = core.find("late");
       `WAIT_UNTIL(late_uop.src_mark[0], 100, "the late uop to be marked")
       core.wake_delay = 120;
@@ -2907,6 +2912,12 @@
                pass_ended, waited);
     settle(2000);
     check_counters_quiet();
+
+    test_short_start();
+    test_lanes_credits();
+    test_lanes_tags();
+    test_lanes_held_ranks();
+    test_lanes_stale_slot();
   endtask
 
   function void report_stalled_pass(longint return_cycle, int entries, int quiet, int epoch = 0);
@@ -3222,8 +3233,8 @@
   // P-1: w waits on epoch 2 when the pass of epoch 1 ends, and the writers of r2 to r16 after it take
   // the queue's tags. A writer of each of those registers that waits on w keeps the new tag as its
   // previous tag, and a branch that waits on w names the older tags in its saved map, so the pass of
-  // epoch 2 starts with fewer tags than w's group needs. The case stops on its watchdog while R-2 is
-  // open, so it is in no run list.
+  // epoch 2 starts with fewer tags than w's group needs. The case stops on its watchdog on RTL whose
+  // groups leave only whole.
   task automatic test_short_start();
     int loads;
     int entries;
@@ -3304,6 +3315,265 @@
     check_counters_quiet();
   endtask
 
+  // Waits on the pass while reinsertions make progress, and reports a pass that stops.
+  task automatic watch_pass(longint return_cycle, int entries, int epoch, int limit, output bit stalled);
+    int last_count;
+    int quiet;
+    int waited;
+    last_count = model.reinserted;
+    quiet = 0;
+    waited = 0;
+    stalled = 0;
+    while (model.pass_active() && quiet < limit && waited < 4000) begin
+      @(cycle_done);
+      waited++;
+      if (model.reinserted != last_count || model.pass_count == 0) begin
+        last_count = model.reinserted;
+        quiet = 0;
+      end else begin
+        quiet++;
+      end
+    end
+    if (quiet >= limit) begin
+      report_stalled_pass(return_cycle, entries, quiet, epoch);
+      core.plan.delete();
+      reset_core(3);
+      stalled = 1;
+    end
+  endtask
+
+  // R-2 on credits. Y and P wait on epoch 2, W on epoch 3, and C1 to C13 on P and W. The pass of epoch 1
+  // gives each of the 16 a credit that the issue queue holds until the uop leaves it. W is held until
+  // Y and P have drained again with Z1 and Z2, so C1 to C13 can never drain and keep 13 credits, and the
+  // group of Y, P, Z1 and Z2 finds 3 credits free.
+  task automatic test_lanes_credits();
+    core_uop y;
+    core_uop p;
+    core_uop w;
+    core_uop z1;
+    core_uop z2;
+    core_uop c [$];
+    longint return_cycle;
+    longint issued_cycle;
+    bit stalled;
+    bit issued;
+
+    start_case("lanes.credits_redrained");
+    core.credit_on_leave = 1;
+    add(load(20, 0, 1));
+    add(load(21, 0, 2));
+    add(load(24, 0, 3));
+    add(alu(2, 20, 21, "y"));
+    add(alu(1, 20, 21, "p"));
+    add(held(alu(23, 20, 24, "w")));
+    for (int i = 1; i <= 13; i++) add(alu(2 + i, 1, 23, $sformatf("c%0d", i)));
+    drains_after_misses(3);
+    `WAIT_UNTIL(model.occupancy() == 16, 300, "16 entries")
+    y = core.find("y");
+    p = core.find("p");
+    w = core.find("w");
+    for (int i = 1; i <= 13; i++) c.push_back(core.find($sformatf("c%0d", i)));
+
+    // W's other epoch returns while the pass runs, so that W waits only for its hold. Z1 and Z2 are
+    // renamed once Y and P have drained again, so that they cannot drain ahead of them.
+    return_epoch(1);
+    wait_cycles(2);
+    return_epoch(3);
+    `WAIT_UNTIL(model.occupancy() == 2 && !model.pass_active(), 300, "Y and P to drain again")
+    add(alu(30, 21, -1, "z1"));
+    add(alu(31, 21, -1, "z2"));
+    `WAIT_UNTIL(model.occupancy() == 4, 300, "Z1 and Z2 to drain")
+    z1 = core.find("z1");
+    z2 = core.find("z2");
+    check(y.drains == 2 && p.drains == 2 && z1.drains == 1 && z2.drains == 1, "the store does not hold Y, P, Z1 and Z2");
+    w.hold = 0;
+    `WAIT_UNTIL(w.state == STATE_DONE, 100, "W to complete")
+    wait_cycles(10);
+    check(model.credits == 3, $sformatf("%0d credits free before the return of epoch 2, expected 3", model.credits));
+    foreach (c[i]) check(c[i].state == STATE_IQ && c[i].drains == 1, $sformatf("C%0d does not wait in the issue queue", i + 1));
+
+    return_epoch(2);
+    return_cycle = cycle - 1;
+    watch_pass(return_cycle, 4, 2, 800, stalled);
+    if (stalled) return;
+    check(y.reinsertions == 2 && p.reinsertions == 2 && z1.reinsertions == 1 && z2.reinsertions == 1,
+          "Y, P, Z1 and Z2 were not all reinserted");
+    check(z2.reinsert_cycle > z1.reinsert_cycle, "Z2 left with the lanes before it, without a credit");
+    issued = 0;
+    issued_cycle = -1;
+    for (int k = 0; k < 300 && !issued; k++) begin
+      issued = 1;
+      foreach (c[i]) if (c[i].state == STATE_IQ) issued = 0;
+      if (issued) issued_cycle = cycle;
+      else @(cycle_done);
+    end
+    check(issued, "C1 to C13 did not issue");
+    `WAIT_UNTIL(model.credits == REINSERT_CREDITS, 200, "every credit to return")
+    $display("lanes: Y, P and Z1 at the west pins in cycle %0d and Z2 in cycle %0d, %0d and %0d cycles after the return in cycle %0d; C1 to C13 issued by cycle %0d",
+             z1.reinsert_cycle, z2.reinsert_cycle, z1.reinsert_cycle - return_cycle, z2.reinsert_cycle - return_cycle, return_cycle, issued_cycle);
+    settle(2000);
+    check(model.credits == REINSERT_CREDITS, $sformatf("%0d credits free after the case, expected %0d", model.credits, REINSERT_CREDITS));
+    check_counters_quiet();
+  endtask
+
+  // R-2 on tags. A1 to A4 wait on epoch 1 and C1 to C14 on epoch 0. Writers of the same registers move
+  // the map off the tags that the drains released, loads that miss on epoch 3 take every free tag but
+  // four, and every writer retires in order behind A1. The pass of epoch 0 leaves the queue two tags,
+  // and L2's retirement adds a third for the group of A1 to A4.
+  task automatic test_lanes_tags();
+    core_uop a [$];
+    core_uop l2;
+    int hogs;
+    bit stalled;
+    longint return_cycle;
+
+    start_case("lanes.tags_waiting_writer");
+    core.retire_in_order = 1;
+    add(load(9, 0, 1, "l2"));
+    for (int i = 1; i <= 4; i++) add(alu(9 + i, 9, -1, $sformatf("a%0d", i)));
+    add(load(1, 0, 0, "l1"));
+    for (int i = 1; i <= 14; i++) add(alu(13 + i, 1, -1, $sformatf("c%0d", i)));
+    drains_after_misses(2);
+    `WAIT_UNTIL(model.occupancy() == 18, 300, "18 entries")
+    l2 = core.find("l2");
+    for (int i = 1; i <= 4; i++) a.push_back(core.find($sformatf("a%0d", i)));
+    for (int r = 10; r <= 27; r++) add(alu(r, 0));
+    wait_renamed();
+    wait_cycles(20);
+    hogs = core.pool.size() - 4;
+    repeat (hogs) add(load(31, 0, 3));
+    wait_renamed();
+    `WAIT_UNTIL(core.misses - misses_at_start >= 2 + hogs, 400, "the loads of epoch 3 to miss")
+    wait_cycles(20);
+    check(core.pool.size() == 4 && model.free_queue.size() == FREE_DEPTH,
+          $sformatf("rename holds %0d free tags and the queue %0d, expected 4 and %0d", core.pool.size(), model.free_queue.size(), FREE_DEPTH));
+
+    return_epoch(0);
+    `WAIT_UNTIL(!model.pass_active() && model.occupancy() == 4, 400, "A1 to A4 to drain again")
+    wait_cycles(20);
+    $display("lanes: after the pass of epoch 0 the queue holds %0d tags and rename %0d free tags", model.free_queue.size(), core.pool.size());
+    check(model.free_queue.size() == 2, $sformatf("the queue holds %0d tags after the pass of epoch 0, expected 2", model.free_queue.size()));
+
+    return_epoch(1);
+    return_cycle = cycle - 1;
+    watch_pass(return_cycle, 4, 1, 600, stalled);
+    if (stalled) return;
+    foreach (a[i]) check(a[i].reinsertions == 2, $sformatf("A%0d was not reinserted", i + 1));
+    check(a[3].reinsert_cycle > a[0].reinsert_cycle, "A4 left with A1 although the queue held three tags");
+    $display("lanes: A1 to A4 at the west pins in cycles %0d, %0d, %0d and %0d, after the return in cycle %0d",
+             a[0].reinsert_cycle, a[1].reinsert_cycle, a[2].reinsert_cycle, a[3].reinsert_cycle, return_cycle);
+    settle(3000);
+    check_counters_quiet();
+  endtask
+
+  // The group after the 16 writers of the prologue finds the queue empty, gets two tags, and its later
+  // lanes take the next tags from the queue's head.
+  task automatic test_lanes_held_ranks();
+    core_uop a;
+    core_uop b;
+    core_uop c;
+    core_uop d;
+    int earlier;
+    int old_position;
+
+    start_case("lanes.held_ranks");
+    liveness_prologue();
+    add(alu(2, 1, -1, "a"));
+    add(alu(3, 1, -1, "b"));
+    add(alu(4, 1, -1, "c"));
+    add(alu(5, 1, -1, "d"));
+    drains_after_misses(1);
+    `WAIT_UNTIL(model.occupancy() == 20, 300, "twenty entries")
+    a = core.find("a");
+    b = core.find("b");
+    c = core.find("c");
+    d = core.find("d");
+    core.push_budget = 0;
+    earlier = model.reinserted;
+    return_epoch(0);
+    `WAIT_UNTIL(model.reinserted - earlier == 16, 100, "the writers of the prologue")
+    wait_cycles(6);
+    check(a.reinsertions == 0, "a left without a tag");
+    core.push_budget = 2;
+    `WAIT_UNTIL(b.reinsertions == 1, 50, "a and b")
+    wait_cycles(6);
+    check(a.reinsert_cycle == b.reinsert_cycle && c.reinsertions == 0, "a and b did not leave alone");
+    core.push_budget = -1;
+    `WAIT_UNTIL(d.reinsertions == 1, 50, "c and d")
+    check(c.reinsert_cycle > b.reinsert_cycle, "c left with a and b");
+    settle(1000);
+    check_counters_quiet();
+
+    // The position queue holds one position when s1 and a leave. s2 takes s1's old position once the
+    // load-store unit has pushed it, and l, which predicted s1, reads s1's new position from the table.
+    sq_case("lanes.held_ranks_positions", 48, 1);
+    liveness_prologue();
+    add(positioned(store(1, 0, "s1")));
+    add(alu(2, 1, -1, "a"));
+    add(positioned(store(1, 0, "s2")));
+    add(predicting(load(6, 1, HIT, "l"), "s1"));
+    drains_after_misses(1);
+    `WAIT_UNTIL(model.occupancy() == 20, 300, "twenty entries")
+    a = core.find("a");
+    b = core.find("s1");
+    c = core.find("s2");
+    d = core.find("l");
+    old_position = b.sq_index;
+    return_epoch(0);
+    `WAIT_UNTIL(d.reinsertions == 1, 100, "s2 and l")
+    core.sq_pool_budget = -1;
+    check(a.reinsert_cycle == b.reinsert_cycle && c.reinsert_cycle > a.reinsert_cycle && d.reinsert_cycle == c.reinsert_cycle,
+          "s1 and a, then s2 and l, did not leave in two parts");
+    check_seen("s1", 48, "first part's store takes the only queued position");
+    check_seen("s2", old_position, "later part's store takes the queue's new head");
+    check_seen("l", 48, "load of a store in the group's earlier part");
+    settle(1000);
+    check_counters_quiet();
+  endtask
+
+  // A held lane reads the queue slot after the last tag, which still holds w's tag of the last pass. w
+  // leaves with the lanes before it, and its pair keeps its old tag.
+  task automatic test_lanes_stale_slot();
+    core_uop w;
+    core_uop h;
+    bit [7:0] stale;
+
+    start_case("lanes.stale_slot");
+    add(load(1, 0, 0));
+    add(load(30, 0, 1));
+    for (int i = 1; i <= 14; i++) add(alu(9 + i, 1, 30));
+    add(alu(24, 1));
+    add(alu(2, 1, 30, "w"));
+    drains_after_misses(2);
+    `WAIT_UNTIL(model.occupancy() == 16, 300, "16 entries")
+    w = core.find("w");
+
+    // w takes the queue's last tag, and the writers waiting on epoch 1 drain again
+    core.push_budget = 0;
+    return_epoch(0);
+    `WAIT_UNTIL(w.reinsertions == 1, 100, "w's first reinsertion")
+    stale = w.dest_tag;
+    `WAIT_UNTIL(!model.pass_active() && model.occupancy() == 15, 300, "the writers to drain again")
+    check(model.free_queue.size() == 0, $sformatf("the queue holds %0d tags after the first pass", model.free_queue.size()));
+
+    // 15 pushes leave the slot of w's tag unwritten, and h joins w's group
+    core.push_budget = 15;
+    add(alu(3, 30, -1, "h"));
+    wait_renamed();
+    h = core.find("h");
+    `WAIT_UNTIL(model.occupancy() == 16 && model.free_queue.size() == 15, 200, "h to drain and 15 tags to be pushed")
+    wait_cycles(4);
+    return_epoch(1);
+    `WAIT_UNTIL(w.reinsertions == 2, 100, "w's second reinsertion")
+    wait_cycles(4);
+    check(h.reinsertions == 0, "h left without a tag");
+    check(w.pair_old_tag == stale, $sformatf("w's pair has old tag %0d, expected its own old tag %0d", w.pair_old_tag, stale));
+    core.push_budget = -1;
+    `WAIT_UNTIL(h.reinsertions == 1, 100, "h")
+    settle(1000);
+    check_counters_quiet();
+  endtask
+
   // each reset alone in mid-traffic, and an access in the first cycle after it
   task automatic test_resets();
     bit [15:0] value;
@@ -3733,11 +4003,12 @@
     settle(1000);
   endtask
 
-  // A pass whose second group needs four positions with three queued waits whole, leaves two cycles after one
-  // more push, and the group after next waits for the first group's old positions.
+  // A pass whose second group needs four positions with three queued sends its first three stores, and the
+  // fourth leaves on its own lane with the first old position that the load-store unit pushes.
   task automatic test_sqr_exhausted();
     longint return_cycle;
-    longint push_cycle;
+    int old_first;
+    int old_second;
     sq_case("sqr_exhausted", 48, 3);
     core.drain_enable = 0;
     add(load(1, 0, 0));
@@ -3752,41 +4023,37 @@
     `WAIT_UNTIL(model.occupancy() == 20, 200, "twenty entries")
     wait_cycles(4);
     check(model.sq_queue.size() == 3, $sformatf("%0d positions queued, expected 3", model.sq_queue.size()));
+    old_first = position_of_label("s0");
+    old_second = position_of_label("s1");
     return_cycle = cycle;
     return_epoch(0);
     wait_cycles(20);
     check_west(return_cycle + 5, 4'b1111, 0, "group without stores");
-    for (longint c = return_cycle + 6; c <= return_cycle + 20; c++) check_west(c, 4'b0000, 0, "group of four stores with three positions");
-    check(model.reinserted == 4, $sformatf("%0d uops reinserted while positions are short, expected 4", model.reinserted));
-    core.sq_pool_budget = 1;
-    wait_cycles(1);
-    push_cycle = core.last_sq_push_cycle;
-    check(push_cycle == cycle - 1 && core.sq_pool_budget == 0, "no position pushed once the budget allowed it");
-    wait_cycles(10);
-    check_west(push_cycle + 1, 4'b0000, 0, "held group, pushed position not yet takeable");
-    check_west(push_cycle + 2, 4'b0000, 0, "held group, pushed position not yet takeable");
-    check_west(push_cycle + 3, 4'b1111, 4, "held group with its four positions");
-    check_west(push_cycle + 4, 4'b1111, 0, "group without stores behind it");
-    check_west(push_cycle + 5, 4'b0000, 0, "store group waiting for old positions");
-    check_west(push_cycle + 6, 4'b0000, 0, "store group waiting for old positions");
-    check_west(push_cycle + 7, 4'b1111, 1, "store group with the first old position");
-    check_west(push_cycle + 8, 4'b1111, 0, "last group");
+    check_west(return_cycle + 6, 4'b0111, 3, "three stores on the three queued positions");
+    for (longint c = return_cycle + 7; c <= return_cycle + 9; c++) check_west(c, 4'b0000, 0, "fourth store waiting for an old position");
+    check_west(return_cycle + 10, 4'b1000, 1, "fourth store on lane 3 with the first old position");
+    check_west(return_cycle + 11, 4'b1111, 0, "group of the load");
+    check_west(return_cycle + 12, 4'b1111, 1, "group of the fifth store");
+    check_west(return_cycle + 13, 4'b1111, 0, "last group");
     check_seen("s0", 48, "first store");
-    check_seen("s3", int'(core.sq_pool_first + 3) % 64, "fourth store, on the pushed position");
-    check_seen("s4", 0, "store on the first store's old position");
-    check_seen("l", position_of_label("s1"), "load of a store of the held group");
+    check_seen("s2", 50, "third store");
+    check_seen("s3", old_first, "fourth store, on the first store's old position");
+    check_seen("s4", old_second, "fifth store, on the second store's old position");
+    check_seen("l", position_of_label("s1"), "load of a store of the group's first part");
     core.sq_pool_budget = -1;
     settle(1000);
     sq_follow_up(1, 8);
     settle(1000);
   endtask
 
-  // a mispredict while a pass runs trims stores and loads of the group in the rename stage
+  // A mispredict while a pass runs trims stores and loads of the group in the rename stage. The group's
+  // first store finds no position, so the whole group is held, and the positions of the kept stores
+  // (and one more in round 1) are pushed in the cycle of the mispredict.
   task automatic test_sqr_mispredict();
     longint mispredict_cycle;
     for (int round = 0; round < 3; round++) begin
       int kept;
-      sq_case($sformatf("sqr_mispredict.held%0d", round), 48, round == 0 ? 1 : 2);
+      sq_case($sformatf("sqr_mispredict.held%0d", round), 48, 0);
       core.drain_enable = 1;
       add(load(1, 0, 0));
       add(positioned(store(1, 0, "o0")));
@@ -3801,11 +4068,12 @@
       `WAIT_UNTIL(model.occupancy() == 8, 300, "eight entries")
       return_epoch(0);
       wait_cycles(12);
-      check(model.reinserted == 0, "the group left the rename stage without a position for each store");
+      check(model.reinserted == 0, "the group left the rename stage without a position for its first store");
+      kept = round == 2 ? 2 : 1;
+      core.sq_pool_budget = kept + (round == 1 ? 1 : 0);
       mispredict("b", 0);
       mispredict_cycle = model.mispredict_cycle;
       wait_cycles(8);
-      kept = round == 2 ? 2 : 1;
       check_west(mispredict_cycle + 1, 4'b0000, 0, "cycle after the mispredict");
       check_west(mispredict_cycle + 2, 4'b0000, 0, "second cycle after the mispredict");
       check_west(mispredict_cycle + 3, 4'b0011, kept, "trimmed group");
@@ -4023,9 +4291,9 @@
 
   task automatic finish_run();
     model.report_counts();
-    $display("core: %0d renamed, %0d drained, %0d reinserted, %0d misses, %0d returns, %0d mispredicts (%0d forced), %0d lookups after drains, %0d ring checks",
+    $display("core: %0d renamed, %0d drained, %0d reinserted, %0d misses, %0d returns, %0d mispredicts (%0d forced), %0d lookups after drains, %0d ring checks, %0d marks looked up again, %0d marks dropped",
              core.renamed, core.drained, core.reinserted, core.misses, core.returns, core.mispredicts, core.restore_mispredicts,
-             core.lookups_after_drain, ring_checks);
+             core.lookups_after_drain, ring_checks, core.relooks, core.marks_dropped);
     $display("rename: %0d pairs with the new tag as the old one, %0d holds ended by a take, %0d released tags lent, %0d previous tags freed before their writers completed",
              core.pairs_reclaimed, core.holds_ended_by_take, core.released_lent, core.early_frees);
     if (core.sq_enable)
