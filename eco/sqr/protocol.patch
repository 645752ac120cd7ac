--- a/model/protocol/Makefile
+++ b/model/protocol/Makefile
@@ -8,12 +8,14 @@
 
 # Each run is a model, edits to its constants, rumur options and the outcome it
 # must give. A run that must fail replays a counterexample of the
-# specification as written, or of a case that is still open, and passes only
-# when that exact failure is found. A run that must pass keeps no scalarset
-# schedules, which only serve its traces and take most of its time.
+# specification as written, breaks a duty of the core on purpose, or replays a
+# case that is still open, and passes only when that exact failure is found. A
+# run that must pass keeps no scalarset schedules, which only serve its traces
+# and take most of its time.
 RUNS := messages messages_seven_tags messages_five_tags pipeline messages_no_reserve \
   messages_same_register messages_latest_release messages_tag_wait messages_taken_pair \
   messages_waiting_consumer messages_previous_tag messages_short_pass messages_leading_lanes \
+  messages_late_pool messages_early_position messages_stale_waiting_load \
   pipeline_rotator_kill pipeline_read_end pipeline_read_first
 
 # Rumur checks the liveness property only when every cover is hit, so a run of
@@ -54,9 +56,9 @@
 messages_same_register_EXPECT := pair rewrites no other writer of its register
 
 messages_latest_release_MODEL := slb_messages
-messages_latest_release_CASE := 13
+messages_latest_release_CASE := 18
 messages_latest_release_EDITS := -e 's/^  PAIR_FOR_EACH_RELEASE: true;/  PAIR_FOR_EACH_RELEASE: false;/' \
-  -e 's/^  UOPS: 6;/  UOPS: 7;/' -e 's/^  PHYS_REGS: 7;/  PHYS_REGS: 9;/' -e 's/^  CASES: 12;/  CASES: 13;/'
+  -e 's/^  UOPS: 6;/  UOPS: 7;/' -e 's/^  PHYS_REGS: 7;/  PHYS_REGS: 9;/' -e 's/^  CASES: 17;/  CASES: 18;/'
 messages_latest_release_EXPECT := pair rewrites no other writer of its register
 
 messages_tag_wait_MODEL := slb_messages
@@ -83,24 +85,44 @@
 # Case R-2, with groups of two and the interface's rule that keeps a tag that
 # a store entry names out of the queue. Groups that leave only as a whole wait
 # for ever, and groups that send their leading lanes pass. The replay keeps no
-# scalarset schedules, which would take it past the time limit.
+# scalarset schedules, which would take it past the time limit. The case has
+# no stores, so two positions, both in the pool, leave its states as they are
+# and save a third of the time. The run that must pass keeps one position, with
+# which it takes the base's time.
 SHORT_PASS := -e 's/^  GROUP_DRAINS: false;/  GROUP_DRAINS: true;/' \
   -e 's/^  PUSH_PAST_STORE: true;/  PUSH_PAST_STORE: false;/' \
   -e 's/^  UOPS: 6;/  UOPS: 7;/' -e 's/^  PHYS_REGS: 7;/  PHYS_REGS: 8;/' \
-  -e 's/^  REINSERT_CREDITS: 2;/  REINSERT_CREDITS: 3;/'
+  -e 's/^  REINSERT_CREDITS: 2;/  REINSERT_CREDITS: 3;/' \
+  -e 's/^  SQ_POSITIONS: 4;/  SQ_POSITIONS: 2;/'
 
 messages_short_pass_MODEL := slb_messages
-messages_short_pass_CASE := 14
+messages_short_pass_CASE := 19
 messages_short_pass_EDITS := $(SHORT_PASS) -e 's/^  LEADING_LANES: true;/  LEADING_LANES: false;/'
 messages_short_pass_OPTIONS := --threads 1 --deadlock-detection stuck --scalarset-schedules off
 messages_short_pass_EXPECT := deadlock
 
 messages_leading_lanes_MODEL := slb_messages
-messages_leading_lanes_CASE := 14
-messages_leading_lanes_EDITS := $(SHORT_PASS) $(NO_COVERS)
+messages_leading_lanes_CASE := 19
+messages_leading_lanes_EDITS := $(SHORT_PASS) -e 's/^  SQ_POSITIONS: 2;/  SQ_POSITIONS: 1;/' \
+  -e 's/^  SQ_FREE_DEPTH: 2;/  SQ_FREE_DEPTH: 1;/' $(NO_COVERS)
 messages_leading_lanes_OPTIONS := --threads $(THREADS) --deadlock-detection stuck --scalarset-schedules off
 messages_leading_lanes_EXPECT := No error found
 
+messages_late_pool_MODEL := slb_messages
+messages_late_pool_CASE := 14
+messages_late_pool_EDITS := -e 's/^  POOL_FIRST: true;/  POOL_FIRST: false;/'
+messages_late_pool_EXPECT := load names no other older store
+
+messages_early_position_MODEL := slb_messages
+messages_early_position_CASE := 13
+messages_early_position_EDITS := -e 's/^  SQ_HOLD_UNTIL_PINS: true;/  SQ_HOLD_UNTIL_PINS: false;/'
+messages_early_position_EXPECT := a position belongs to one store at a time
+
+messages_stale_waiting_load_MODEL := slb_messages
+messages_stale_waiting_load_CASE := 15
+messages_stale_waiting_load_EDITS := -e 's/^  REWRITE_WAITING_LOADS: true;/  REWRITE_WAITING_LOADS: false;/'
+messages_stale_waiting_load_EXPECT := load names the position of its predicted store
+
 pipeline_rotator_kill_MODEL := slb_pipeline
 pipeline_rotator_kill_CASE := 3
 pipeline_rotator_kill_EDITS := -e 's/^  KILL_AT_RENAME: true;/  KILL_AT_RENAME: false;/'
--- a/model/protocol/slb_messages.m
+++ b/model/protocol/slb_messages.m
@@ -1,6 +1,7 @@
 -- Each transfer between the slice buffer and the issue queue, rename, the load
--- unit and the branch unit is one atomic step. Tags, epochs and checkpoint
--- indices are scalarsets, and a uop's number is its age.
+-- unit and the branch unit is one atomic step. Tags, epochs, checkpoint
+-- indices and store-queue positions are scalarsets, and a uop's number is its
+-- age.
 
 const
   UOPS: 6;
@@ -12,6 +13,8 @@
   FREE_DEPTH: 2;
   REINSERT_CREDITS: 2;
   QUEUE_ENTRIES: 3;
+  SQ_POSITIONS: 4;
+  SQ_FREE_DEPTH: 2;
 
   -- Rename fills the block's free-tag queue before it hands a tag to a new uop.
   -- Set to false for the open case, in which the pass can wait for ever.
@@ -70,6 +73,20 @@
   -- false to send a group only as a whole.
   LEADING_LANES: true;
 
+  -- Until the load-store unit has pushed its whole pool after the reset, a
+  -- load drains without its predicted position. Set to false to let the pool
+  -- go in at any time, so that it can take a position that a drained load
+  -- still names.
+  POOL_FIRST: true;
+
+  -- The load-store unit keeps a drained store's position until the store is
+  -- reinserted or killed. Set to false to free it at the drain.
+  SQ_HOLD_UNTIL_PINS: true;
+
+  -- The load-store unit rewrites its waiting loads when a store is
+  -- reinserted. Set to false to rewrite only its store map.
+  REWRITE_WAITING_LOADS: true;
+
   -- A missed load's data can come back while another miss keeps its epoch
   -- outstanding. Off by default, since it adds states to every case.
   SHARED_EPOCH_DATA: false;
@@ -79,7 +96,7 @@
   -- that its previous tag can be freed before the pass that needs it starts.
   RETIRE_AFTER_RETURN: true;
 
-  CASES: 12;
+  CASES: 17;
   FIRST_CASE: 1;
   LAST_CASE: CASES;
 
@@ -98,8 +115,15 @@
   depth_t: 0..FREE_DEPTH;
   credit_t: 0..REINSERT_CREDITS;
   queue_slot_t: 0..FREE_DEPTH-1;
+  position_t: scalarset(SQ_POSITIONS);
+  sq_depth_t: 0..SQ_FREE_DEPTH;
+  sq_slot_t: 0..SQ_FREE_DEPTH-1;
+
+  kind_t: enum {ALU, LOAD, BRANCH, STORE_UOP};
+  field_t: enum {NO_FIELD, STORE_FIELD, LOAD_FIELD};
 
-  kind_t: enum {ALU, LOAD, BRANCH};
+  -- the load-store unit's view of a position
+  lending_t: enum {OWN, HELD, RETURNING, PUSHED};
   place_t: enum {FETCH, QUEUE, STORE, MISSING, DONE, RETIRED, SQUASHED};
 
   instruction_t: record
@@ -111,6 +135,8 @@
     hits: boolean;
     misses: boolean;
     mispredicts: boolean;
+    predicted: boolean;
+    predicts: age_t;
   end;
 
   operand_t: record
@@ -128,6 +154,9 @@
     checkpoint: checkpoint_t;
     resolved: boolean;
     previous_freed: boolean;
+    sq_valid: boolean;
+    sq: position_t;
+    predicted: age_t;
   end;
 
   poison_t: record
@@ -154,6 +183,9 @@
     tag: tag_t;
     epoch: epoch_t;
     source: array[source_t] of entry_source_t;
+    sq_kind: field_t;
+    sq_index: position_t;
+    predicted: age_t;
   end;
 
   masks_t: array[epoch_t] of array[arch_t] of boolean;
@@ -173,6 +205,11 @@
     tag: tag_t;
   end;
 
+  table_entry_t: record
+    valid: boolean;
+    position: position_t;
+  end;
+
 var
   -- program and its uops
   program: array[uop_t] of instruction_t;
@@ -194,6 +231,11 @@
   free_credits_in_flight: depth_t;
   reinsert_credits_in_flight: credit_t;
   load_outstanding: array[epoch_t] of boolean;
+  lending: array[position_t] of lending_t;
+  pool_left: sq_depth_t;
+  sq_credits: sq_depth_t;
+  sq_credits_in_flight: sq_depth_t;
+  stale_entry: position_t;
 
   -- slice buffer
   poison: array[tag_t] of poison_t;
@@ -215,6 +257,9 @@
   credits: credit_t;
   rows: array[checkpoint_t] of row_t;
   restored: boolean;
+  sq_queue: array[sq_slot_t] of position_t;
+  sq_count: sq_depth_t;
+  sq_table: array[position_t] of table_entry_t;
 
 -- store pointers
 
@@ -303,6 +348,94 @@
   return kill & u > kill_age;
 end;
 
+-- store-queue positions
+
+function live_store(u: uop_t): boolean;
+begin
+  return renamed(u) & program[u].kind = STORE_UOP & uops[u].place != RETIRED;
+end;
+
+function in_sq_queue(p: position_t): boolean;
+begin
+  for q: sq_slot_t do
+    if q < sq_count & sq_queue[q] = p then
+      return true;
+    end;
+  end;
+  return false;
+end;
+
+-- the store older than u that holds position p, if any
+function older_holder(p: position_t; u: uop_t): age_t;
+begin
+  for v: uop_t do
+    if v < u & live_store(v) & uops[v].sq = p then
+      return v;
+    end;
+  end;
+  return 0;
+end;
+
+function lent(k: lending_t): 0..SQ_POSITIONS;
+var n: 0..SQ_POSITIONS;
+begin
+  n := 0;
+  for p: position_t do
+    if lending[p] = k then
+      n := n + 1;
+    end;
+  end;
+  return n;
+end;
+
+-- The store map keeps the position of a committed or squashed store, which
+-- a load still to be renamed may read.
+function map_entry_used(u: uop_t): boolean;
+begin
+  return exists v: uop_t do
+    v <= length & uops[v].place = FETCH & program[v].predicted & program[v].predicts = u
+  end;
+end;
+
+-- A load's position names its predicted store while that store has not
+-- committed, and names no other older store.
+procedure check_load_position(u: uop_t; index: position_t; predicted: age_t);
+begin
+  if predicted != 0 & live_store(predicted) then
+    assert "load names the position of its predicted store" index = uops[predicted].sq;
+  end;
+  assert "load names no other older store"
+    forall v: uop_t do v >= u | v = predicted | !live_store(v) | uops[v].sq != index end;
+end;
+
+procedure push_position(p: position_t);
+begin
+  assert "unexpected push into a full position queue" sq_count < SQ_FREE_DEPTH;
+  assert "unexpected push without a position credit" sq_credits > 0;
+  assert "position is pushed once" !in_sq_queue(p);
+  sq_queue[sq_count] := p;
+  sq_count := sq_count + 1;
+  sq_credits := sq_credits - 1;
+  lending[p] := PUSHED;
+end;
+
+-- The load-store unit rewrites its waiting loads and its store map, stale
+-- entries of committed stores included, when a store is at the west pins.
+procedure rewrite_position(old: position_t; new: position_t);
+begin
+  for v: uop_t do
+    if v <= length & uops[v].sq_valid & uops[v].sq = old
+       & (REWRITE_WAITING_LOADS | program[v].kind != LOAD) then
+      cover "a waiting load is rewritten to a new position"
+        program[v].kind = LOAD & uops[v].place = QUEUE;
+      uops[v].sq := new;
+    end;
+  end;
+  if !isundefined(stale_entry) & stale_entry = old then
+    stale_entry := new;
+  end;
+end;
+
 -- A tag that rename frees or hands out again must be named by no map,
 -- checkpoint, waiting source, live destination, store source or pending
 -- pass-map entry. Store sources that name a stored uop are left out, because
@@ -583,6 +716,9 @@
   uops[u].reserved := false;
   uops[u].resolved := false;
   uops[u].previous_freed := false;
+  uops[u].sq_valid := false;
+  undefine uops[u].sq;
+  uops[u].predicted := 0;
 end;
 
 procedure clear_poison(t: tag_t);
@@ -595,6 +731,14 @@
 
 -- slice buffer
 
+procedure clear_table();
+begin
+  for p: position_t do
+    sq_table[p].valid := false;
+    undefine sq_table[p].position;
+  end;
+end;
+
 procedure start_pass();
 begin
   running := true;
@@ -607,6 +751,7 @@
   for t: tag_t do
     taken[t] := false;
   end;
+  clear_table();
 end;
 
 -- the block drops a slice map entry whose tag is handed out again
@@ -710,6 +855,31 @@
     end;
     tail := advance(tail);
 
+    -- store-queue fields
+    e.predicted := 0;
+    if i.kind = STORE_UOP then
+      e.sq_kind := STORE_FIELD;
+      e.sq_index := x.sq;
+      if !SQ_HOLD_UNTIL_PINS then
+        lending[x.sq] := OWN;
+      end;
+    elsif x.sq_valid then
+      assert "drained load names no queued position" lending[x.sq] != PUSHED;
+      e.sq_kind := LOAD_FIELD;
+      e.sq_index := x.sq;
+      if x.predicted != 0 & live_store(x.predicted) then
+        e.predicted := x.predicted;
+      else
+        e.predicted := older_holder(x.sq, u);
+      end;
+      x.sq_valid := false;
+      undefine x.sq;
+      x.predicted := 0;
+    else
+      e.sq_kind := NO_FIELD;
+      undefine e.sq_index;
+    end;
+
     if i.writes then
       poison[x.tag].set := true;
       poison[x.tag].epoch := e.epoch;
@@ -823,6 +993,7 @@
 procedure squash_younger(b: uop_t);
 var squashed: array[uop_t] of boolean;
   stored: array[uop_t] of boolean;
+  kept: position_t;
 begin
   for v: uop_t do
     squashed[v] := v > b & renamed(v);
@@ -840,7 +1011,17 @@
       elsif program[v].writes then
         free_tag(uops[v].tag);
       end;
-      clear_uop(v);
+      if program[v].kind = STORE_UOP then
+        lending[uops[v].sq] := OWN;
+        kept := uops[v].sq;
+        clear_uop(v);
+        if map_entry_used(v) then
+          uops[v].sq_valid := true;
+          uops[v].sq := kept;
+        end;
+      else
+        clear_uop(v);
+      end;
     end;
   end;
 end;
@@ -860,6 +1041,8 @@
   else
     undefine program[u].source[1];
   end;
+  program[u].predicted := false;
+  undefine program[u].predicts;
 end;
 
 procedure set_load(u: uop_t; d: arch_t);
@@ -872,6 +1055,38 @@
   undefine program[u].source;
   program[u].hits := true;
   program[u].misses := true;
+  program[u].predicted := false;
+  undefine program[u].predicts;
+end;
+
+-- a load from an address in register a, predicted to read the store p, or
+-- with p = 0 the store map entry left from before the reset
+procedure set_load_from(u: uop_t; d: arch_t; a: arch_t; p: age_t);
+begin
+  program[u].kind := LOAD;
+  program[u].writes := true;
+  program[u].dest := d;
+  program[u].reads[0] := true;
+  program[u].source[0] := a;
+  program[u].reads[1] := false;
+  undefine program[u].source[1];
+  program[u].predicted := true;
+  program[u].predicts := p;
+  program[u].hits := true;
+  program[u].misses := true;
+end;
+
+procedure set_store(u: uop_t; a: arch_t);
+begin
+  program[u].kind := STORE_UOP;
+  program[u].writes := false;
+  undefine program[u].dest;
+  program[u].reads[0] := true;
+  program[u].source[0] := a;
+  program[u].reads[1] := false;
+  undefine program[u].source[1];
+  program[u].predicted := false;
+  undefine program[u].predicts;
 end;
 
 procedure set_branch(u: uop_t; reads: boolean; a: arch_t);
@@ -888,6 +1103,8 @@
   program[u].reads[1] := false;
   undefine program[u].source[1];
   program[u].mispredicts := true;
+  program[u].predicted := false;
+  undefine program[u].predicts;
 end;
 
 procedure reset();
@@ -953,6 +1170,28 @@
     clear_row(c);
   end;
   restored := false;
+  for p: position_t do
+    lending[p] := OWN;
+  end;
+  pool_left := SQ_FREE_DEPTH;
+  sq_credits := SQ_FREE_DEPTH;
+  sq_credits_in_flight := 0;
+  undefine stale_entry;
+  undefine sq_queue;
+  sq_count := 0;
+  clear_table();
+end;
+
+-- A program without stores and predicted loads starts with the pool pushed,
+-- which saves the interleavings of the pushes.
+procedure push_pool();
+begin
+  for p: position_t do
+    if pool_left > 0 then
+      push_position(p);
+      pool_left := pool_left - 1;
+    end;
+  end;
 end;
 
 -- take away tags so that only n are left for this case
@@ -1096,9 +1335,57 @@
     free_limit := 1;
     rename_credits := 1;
 
+  -- (e) a load of the slice is rewritten through the table or as it waits
+  -- in the queue, and a later pass waits for a returned position
+  case 13:
+    set_load(1, 0);
+    set_store(2, 0);
+    set_load_from(3, 1, 0, 2);
+    set_store(4, 1);
+    length := 4;
+
+  -- (f) a load predicts a store that commits before the load drains
+  case 14:
+    set_store(1, 1);
+    set_load(2, 0);
+    set_store(3, 0);
+    set_load_from(4, 1, 0, 1);
+    length := 4;
+
+  -- (g) a load waits in the queue while its predicted store is reinserted,
+  -- and drains in a later epoch with the store outside the slice
+  case 15:
+    set_load(1, 0);
+    set_load(2, 1);
+    set_store(3, 0);
+    set_load_from(4, 0, 1, 3);
+    length := 4;
+
+  -- (h) a mispredict kills a stored store, and a store of the correct path
+  -- takes its position
+  case 16:
+    set_load(1, 0);
+    set_branch(2, true, 0);
+    set_store(3, 0);
+    set_store(4, 0);
+    length := 4;
+
+  -- (i) a load predicts through the store map entry left from before the
+  -- reset, which can name a position of the pool
+  case 17:
+    set_load(1, 0);
+    set_store(2, 0);
+    set_load_from(3, 1, 0, 0);
+    length := 3;
+
+    -- any position will do, since all are alike at the reset
+    for p: position_t do
+      stale_entry := p;
+    end;
+
   -- B-5 a tag released twice, for R0 and then for R1, while the first pair is
   -- still to come (7 uops and 9 tags, in its replay only)
-  case 13:
+  case 18:
     set_load(1, 0);
     set_alu(2, 0, 0, false, 0);
     set_load(3, 0);
@@ -1113,7 +1400,7 @@
   -- one tag for its two writers. B4 compares R1 and R0 and resolves as
   -- predicted, L1 and L5 miss, and L6 and L7 hit (7 uops and 8 tags, with
   -- groups of two, in its replay only).
-  case 14:
+  case 19:
     set_load(1, 0);
     set_alu(2, 1, 0, false, 0);
     set_alu(3, 0, 0, false, 0);
@@ -1134,7 +1421,7 @@
   -- shared epoch: A3 reads both misses, A4 and A5 hold in the first pass,
   -- and L6 keeps L2's epoch outstanding after L2's data is back (8 tags, in
   -- hand runs only)
-  case 15:
+  case 20:
     set_load(1, 0);
     set_load(2, 1);
     set_alu(3, 0, 0, true, 1);
@@ -1150,6 +1437,10 @@
     rename_credits := 1;
   end;
   keep_tags(tags);
+
+  if !exists u: uop_t do u <= length & (program[u].kind = STORE_UOP | program[u].predicted) end then
+    push_pool();
+  end;
 end;
 
 ruleset k: case_t do
@@ -1161,12 +1452,13 @@
 
 -- rename
 
-ruleset t: tag_t; c: checkpoint_t do
+ruleset t: tag_t; c: checkpoint_t; p: position_t do
   rule "rename"
     next_fetch() != 0
     & queue_used() < queue_limit
     & (!program[next_fetch()].writes | usable(t, program[next_fetch()].dest))
     & (program[next_fetch()].kind != BRANCH | checkpoint_free(c))
+    & (program[next_fetch()].kind != STORE_UOP | lending[p] = OWN & lent(OWN) > pool_left)
     & (!TAG_RESERVE | !program[next_fetch()].writes | rename_credits = 0
        | !exists k: tag_t do pushable(k) end)
   ==>
@@ -1193,6 +1485,29 @@
       if i.kind = BRANCH then
         x.checkpoint := c;
       end;
+      if i.kind = STORE_UOP then
+        cover "a store takes the position of a killed entry in the store"
+          exists q: pointer_t do
+            held_entry(q) & store[position(q)].sq_kind = STORE_FIELD
+            & store[position(q)].sq_index = p & killed(store[position(q)].uop)
+          end;
+        lending[p] := HELD;
+        x.sq_valid := true;
+        x.sq := p;
+      elsif i.predicted & i.predicts = 0 then
+        x.sq_valid := true;
+        x.sq := stale_entry;
+      elsif i.predicted then
+        assert "store map names the predicted store" uops[i.predicts].sq_valid;
+        x.sq_valid := true;
+        x.sq := uops[i.predicts].sq;
+      end;
+
+      -- The load's predicted store is the older store that holds the position
+      -- at the rename, and failing that at the drain.
+      if x.sq_valid & i.kind = LOAD then
+        x.predicted := older_holder(x.sq, u);
+      end;
       x.place := QUEUE;
     end;
     free_previous_tags();
@@ -1234,11 +1549,33 @@
   if program[u].writes & !uops[u].previous_freed then
     free_tag(previous_tag(u));
   end;
+
+  if program[u].kind = STORE_UOP then
+    lending[uops[u].sq] := OWN;
+    if !map_entry_used(u) then
+      uops[u].sq_valid := false;
+      undefine uops[u].sq;
+    end;
+  end;
   free_previous_tags();
 end;
 
 -- issue queue
 
+procedure drop_queued_position(u: uop_t);
+begin
+  if program[u].kind = LOAD & uops[u].sq_valid
+     & (lending[uops[u].sq] = PUSHED | POOL_FIRST & pool_left > 0) then
+    cover "a load drains without a predicted position that is queued"
+      lending[uops[u].sq] = PUSHED;
+    cover "a load drains without its predicted position before the pool is pushed"
+      pool_left > 0;
+    uops[u].sq_valid := false;
+    undefine uops[u].sq;
+    uops[u].predicted := 0;
+  end;
+end;
+
 ruleset u: uop_t do
   rule "issue"
     renamed(u) & uops[u].place = QUEUE & program[u].kind != LOAD
@@ -1306,6 +1643,7 @@
     drainable(u) & drain_ready() & youngest_stored() < u
   ==>
   begin
+    drop_queued_position(u);
     receive_drain(u);
     free_previous_tags();
   end;
@@ -1317,7 +1655,9 @@
     & !running & occupancy() + 2 <= store_limit & youngest_stored() < u
   ==>
   begin
+    drop_queued_position(u);
     receive_drain(u);
+    drop_queued_position(v);
     receive_drain(v);
     store[position((tail + 2 * STORE_ENTRIES - 1) % (2 * STORE_ENTRIES))].joined := true;
     free_previous_tags();
@@ -1336,14 +1676,28 @@
 
 -- load unit
 
+procedure issue_load(u: uop_t);
+begin
+  for s: source_t do
+    if program[u].reads[s] & !uops[u].source[s].held then
+      check_source(u, s, uops[u].source[s].tag);
+    end;
+  end;
+  return_reinsert_credit(u);
+  undefine uops[u].source;
+  uops[u].sq_valid := false;
+  undefine uops[u].sq;
+  uops[u].predicted := 0;
+end;
+
 ruleset u: uop_t do
   rule "load hit"
     renamed(u) & uops[u].place = QUEUE & program[u].kind = LOAD & program[u].hits
+    & forall s: source_t do ready(u, s) end
   ==>
   begin
-    return_reinsert_credit(u);
+    issue_load(u);
     uops[u].place := DONE;
-    undefine uops[u].source;
     written[uops[u].tag] := true;
   end;
 end;
@@ -1351,11 +1705,11 @@
 ruleset u: uop_t; e: epoch_t do
   rule "load miss"
     renamed(u) & uops[u].place = QUEUE & program[u].kind = LOAD & program[u].misses
+    & forall s: source_t do ready(u, s) end
   ==>
   begin
-    return_reinsert_credit(u);
+    issue_load(u);
     uops[u].place := MISSING;
-    undefine uops[u].source;
     uops[u].epoch := e;
     load_outstanding[e] := true;
     receive_miss(uops[u].tag, e);
@@ -1427,17 +1781,23 @@
 
 rule "reinsert"
   running & head != finish & group_ready()
+  & (killed(store[position(head)].uop)
+     | store[position(head)].sq_kind != STORE_FIELD | sq_count > 0)
 ==>
 var t: tag_t;
   old: tag_t;
   u: uop_t;
   k: slot_t;
+  new: position_t;
+  index: position_t;
+  predicted: age_t;
 begin
   k := position(head);
   alias e: store[k] do
     u := e.uop;
     if kill & u > kill_age then
       assert "killed entry belongs to a squashed uop" uops[u].place = SQUASHED;
+      cover "a killed store takes no position" e.sq_kind = STORE_FIELD;
     else
       assert "reinserted uop is in the store once" uops[u].place = STORE;
       assert "reinsertion in program order" last_age < u;
@@ -1528,6 +1888,46 @@
         uops[u].tag := t;
       end;
 
+      -- store-queue position of a store, rewrite of a load
+      if e.sq_kind = STORE_FIELD then
+        new := sq_queue[0];
+        for q: sq_slot_t do
+          if q + 1 < sq_count then
+            sq_queue[q] := sq_queue[q + 1];
+          end;
+        end;
+        sq_count := sq_count - 1;
+        undefine sq_queue[sq_count];
+        sq_credits_in_flight := sq_credits_in_flight + 1;
+        sq_table[e.sq_index].valid := true;
+        sq_table[e.sq_index].position := new;
+
+        lending[e.sq_index] := RETURNING;
+        lending[new] := HELD;
+        rewrite_position(e.sq_index, new);
+        assert "reinserted store holds its new position" uops[u].sq = new;
+      elsif e.sq_kind = LOAD_FIELD then
+        if sq_table[e.sq_index].valid then
+          index := sq_table[e.sq_index].position;
+        else
+          index := e.sq_index;
+        end;
+        predicted := e.predicted;
+        cover "a load is rewritten to its predicted store's new position"
+          predicted != 0 & sq_table[e.sq_index].valid;
+        cover "a load keeps the position of its predicted store outside the slice"
+          predicted != 0 & live_store(predicted) & !sq_table[e.sq_index].valid;
+        cover "a load keeps a position that names no older store"
+          predicted = 0 & !sq_table[e.sq_index].valid;
+        cover "a load keeps the position of a store that has committed"
+          predicted != 0 & !live_store(predicted);
+
+        check_load_position(u, index, predicted);
+        uops[u].sq_valid := true;
+        uops[u].sq := index;
+        uops[u].predicted := predicted;
+      end;
+
       if e.branch & rows[e.checkpoint].valid & rows[e.checkpoint].age = u then
         clear_row(e.checkpoint);
       end;
@@ -1573,9 +1973,44 @@
   head := 0;
   tail := 0;
   undefine finish;
+
+  -- The table is cleared here as well, so that idle states do not differ in
+  -- the entries of the last pass.
+  clear_table();
   free_previous_tags();
 end;
 
+-- load-store unit
+
+ruleset p: position_t do
+  rule "push pool position"
+    sq_credits > 0 & pool_left > 0 & lending[p] = OWN
+  ==>
+  begin
+    push_position(p);
+    pool_left := pool_left - 1;
+  end;
+
+  rule "push old position"
+    sq_credits > 0 & lending[p] = RETURNING
+  ==>
+  begin
+    cover "a pass waits for a returned position"
+      running & head != finish & sq_count = 0
+      & store[position(head)].sq_kind = STORE_FIELD & !killed(store[position(head)].uop);
+    push_position(p);
+  end;
+end;
+
+rule "position credit"
+  sq_credits_in_flight > 0
+==>
+begin
+  assert "unexpected position credit" sq_credits < SQ_FREE_DEPTH;
+  sq_credits_in_flight := sq_credits_in_flight - 1;
+  sq_credits := sq_credits + 1;
+end;
+
 -- a finished program idles, so that a stuck state is a deadlock
 rule "idle"
   forall u: uop_t do u > length | uops[u].place = RETIRED | uops[u].place = SQUASHED end
@@ -1655,6 +2090,22 @@
     | uops[v].place = STORE & holder[uops[v].tag] != v
   end end;
 
+invariant "a position belongs to one store at a time"
+  forall u: uop_t do
+    live_store(u)
+    ->
+    uops[u].sq_valid & !in_sq_queue(uops[u].sq) & lending[uops[u].sq] != RETURNING
+    & forall v: uop_t do v = u | !live_store(v) | uops[v].sq != uops[u].sq end
+  end;
+
+invariant "position credits are conserved"
+  sq_credits + sq_credits_in_flight + sq_count = SQ_FREE_DEPTH;
+
+invariant "the pool keeps its positions"
+  sq_count + lent(RETURNING) + pool_left = SQ_FREE_DEPTH
+  & lent(OWN) >= pool_left
+  & forall p: position_t do (lending[p] = PUSHED) = in_sq_queue(p) end;
+
 liveness "every uop retires or is squashed"
   forall u: uop_t do
     u > length | uops[u].place = RETIRED | uops[u].place = SQUASHED
