-- Each transfer between the slice buffer and the issue queue, rename, the load
-- unit and the branch unit is one atomic step. Tags, epochs and checkpoint
-- indices are scalarsets, and a uop's number is its age.

const
  UOPS: 6;
  ARCH_REGS: 2;
  PHYS_REGS: 7;
  EPOCHS: 2;
  STORE_ENTRIES: 3;
  CHECKPOINTS: 1;
  FREE_DEPTH: 2;
  REINSERT_CREDITS: 2;
  QUEUE_ENTRIES: 3;

  -- Rename fills the block's free-tag queue before it hands a tag to a new uop.
  -- Set to false for the open case, in which the pass can wait for ever.
  TAG_RESERVE: true;

  -- Rename keeps a released tag from writers of the same register and out of
  -- the block's queue until the pair of the drained uop has been seen. Set to
  -- false to let it go to any writer once nothing of rename names it.
  PAIR_BEFORE_REUSE: true;

  -- Rename remembers the register of every release of a tag whose pair is
  -- still to come. Set to false to remember only the latest release.
  PAIR_FOR_EACH_RELEASE: true;

  -- Rename may push a released tag whose pair is still to come, once nothing
  -- names it, and the hold on its register lifts when the tag comes back as a
  -- new tag. Set to false to keep such a tag out of the block's queue until
  -- its pair has been seen, in which case the pass can wait for ever (B-6).
  PUSH_BEFORE_PAIR: true;

  -- A reinserted uop whose old tag the block has taken from its queue earlier
  -- in the pass carries that tag's new tag as its old tag, so that its pair
  -- rewrites nothing. Set to false to send the old tag as drained.
  TAKEN_TAG_PAIR: true;

  -- The block's free-tag credit is back at rename in the step of the take. In
  -- the block it returns in the next cycle, before the reinserted uop can reach
  -- the issue queue, so rename holds it before that uop frees a tag. Set to
  -- false to return it in a step of its own, in which case a hand-out in
  -- between can leave the pass without a tag.
  CREDIT_AT_TAKE: true;

  -- Rename frees a writer's previous tag, the tag that its register held
  -- before it, when the writer retires, which for a drained writer is after
  -- its reinserted uop has completed. Set to false to free it at its last
  -- reference, as soon as the previous writer has retired and nothing names
  -- the tag, which release 1.0 allows. Rename can then lend the tag while the
  -- writer waits on the pass, and the writer gives no tag back (B-6).
  PREVIOUS_AT_COMPLETION: true;

  -- The issue queue drains one uop at a time, and the block reinserts each
  -- stored uop on its own. Set to true to let two uops drain in one step as
  -- a group, which the pass reinserts only with a tag and a credit for each
  -- of its lanes (design review, R-2).
  GROUP_DRAINS: false;

  -- Rename may push a released tag that a store entry still names, since the
  -- pass rewrites that source from its pass map. Set to false to keep such a
  -- tag out of the block's queue, as the interface's section Tag liveness
  -- does.
  PUSH_PAST_STORE: true;

  -- A group whose queue holds fewer tags than it has writers, or whose
  -- credits are fewer than its lanes, sends its leading lanes that have a tag
  -- and a credit, and the rest follow as they come, so that a pass that
  -- starts short of either still moves (design review, R-2 and C-1). Set to
  -- false to send a group only as a whole.
  LEADING_LANES: true;

  -- A missed load's data can come back while another miss keeps its epoch
  -- outstanding. Off by default, since it adds states to every case.
  SHARED_EPOCH_DATA: false;

  -- A load that missed on an epoch retires only after that epoch has
  -- returned. Set to false to let it retire once its own data is back, so
  -- that its previous tag can be freed before the pass that needs it starts.
  RETIRE_AFTER_RETURN: true;

  CASES: 12;
  FIRST_CASE: 1;
  LAST_CASE: CASES;

type
  case_t: FIRST_CASE..LAST_CASE;
  uop_t: 1..UOPS;
  age_t: 0..UOPS;
  arch_t: 0..ARCH_REGS-1;
  tag_t: scalarset(PHYS_REGS);
  epoch_t: scalarset(EPOCHS);
  checkpoint_t: scalarset(CHECKPOINTS);
  source_t: 0..1;
  pointer_t: 0..2*STORE_ENTRIES-1;
  slot_t: 0..STORE_ENTRIES-1;
  occupancy_t: 0..STORE_ENTRIES;
  depth_t: 0..FREE_DEPTH;
  credit_t: 0..REINSERT_CREDITS;
  queue_slot_t: 0..FREE_DEPTH-1;

  kind_t: enum {ALU, LOAD, BRANCH};
  place_t: enum {FETCH, QUEUE, STORE, MISSING, DONE, RETIRED, SQUASHED};

  instruction_t: record
    kind: kind_t;
    writes: boolean;
    dest: arch_t;
    reads: array[source_t] of boolean;
    source: array[source_t] of arch_t;
    hits: boolean;
    misses: boolean;
    mispredicts: boolean;
  end;

  operand_t: record
    producer: age_t;
    tag: tag_t;
    held: boolean;
  end;

  uop_state_t: record
    place: place_t;
    reserved: boolean;
    tag: tag_t;
    source: array[source_t] of operand_t;
    epoch: epoch_t;
    checkpoint: checkpoint_t;
    resolved: boolean;
    previous_freed: boolean;
  end;

  poison_t: record
    set: boolean;
    epoch: epoch_t;
    drained: boolean;
    setter: age_t;
  end;

  entry_source_t: record
    poisoned: boolean;
    arch: arch_t;
    tag: tag_t;
    named: boolean;
  end;

  entry_t: record
    uop: uop_t;
    joined: boolean;
    branch: boolean;
    checkpoint: checkpoint_t;
    writes: boolean;
    dest: arch_t;
    tag: tag_t;
    epoch: epoch_t;
    source: array[source_t] of entry_source_t;
  end;

  masks_t: array[epoch_t] of array[arch_t] of boolean;
  map_t: array[arch_t] of tag_t;

  row_t: record
    valid: boolean;
    age: uop_t;
    poison: array[tag_t] of boolean;
    tail: pointer_t;
    slice_map: map_t;
    masks: masks_t;
  end;

  pass_map_entry_t: record
    valid: boolean;
    tag: tag_t;
  end;

var
  -- program and its uops
  program: array[uop_t] of instruction_t;
  length: age_t;
  uops: array[uop_t] of uop_state_t;
  initial_tag: map_t;

  -- core side
  written: array[tag_t] of boolean;
  free: array[tag_t] of boolean;
  released: array[tag_t] of boolean;
  pending_pair: array[tag_t] of array[arch_t] of boolean;
  holder: array[tag_t] of age_t;
  queue_limit: 0..QUEUE_ENTRIES;
  store_limit: occupancy_t;
  stored_branch_flush: boolean;
  rename_credits: depth_t;
  free_limit: depth_t;
  free_credits_in_flight: depth_t;
  reinsert_credits_in_flight: credit_t;
  load_outstanding: array[epoch_t] of boolean;

  -- slice buffer
  poison: array[tag_t] of poison_t;
  outstanding: array[epoch_t] of boolean;
  store: array[slot_t] of entry_t;
  head: pointer_t;
  tail: pointer_t;
  slice_map: map_t;
  masks: masks_t;
  running: boolean;
  finish: pointer_t;
  kill: boolean;
  kill_age: age_t;
  last_age: age_t;
  pass_map: array[arch_t] of pass_map_entry_t;
  free_queue: array[queue_slot_t] of tag_t;
  free_count: depth_t;
  taken: array[tag_t] of boolean;
  credits: credit_t;
  rows: array[checkpoint_t] of row_t;
  restored: boolean;

-- store pointers

function advance(p: pointer_t): pointer_t;
begin
  return (p + 1) % (2 * STORE_ENTRIES);
end;

function occupancy(): occupancy_t;
begin
  return (tail + 2 * STORE_ENTRIES - head) % (2 * STORE_ENTRIES);
end;

function position(p: pointer_t): slot_t;
begin
  return p % STORE_ENTRIES;
end;

function held_entry(p: pointer_t): boolean;
begin
  return (p + 2 * STORE_ENTRIES - head) % (2 * STORE_ENTRIES) < occupancy();
end;

-- core side views

function renamed(u: uop_t): boolean;
begin
  return u <= length & uops[u].place != FETCH & uops[u].place != SQUASHED;
end;

function live_branch(u: uop_t): boolean;
begin
  return renamed(u) & program[u].kind = BRANCH & !uops[u].resolved;
end;

function producer_of(u: uop_t; r: arch_t): age_t;
var p: age_t;
begin
  p := 0;
  for v: uop_t do
    if v < u & renamed(v) & program[v].writes & program[v].dest = r then
      p := v;
    end;
  end;
  return p;
end;

function producer_tag(p: age_t; r: arch_t): tag_t;
begin
  if p = 0 then
    return initial_tag[r];
  end;
  return uops[p].tag;
end;

-- rename's map as it stands before uop u (u = UOPS + 1 gives the live map)
function map_producer(u: 1..UOPS+1; r: arch_t): age_t;
var p: age_t;
begin
  p := 0;
  for v: uop_t do
    if v < u & renamed(v) & program[v].writes & program[v].dest = r then
      p := v;
    end;
  end;
  return p;
end;

function map_tag(u: 1..UOPS+1; r: arch_t): tag_t;
begin
  return producer_tag(map_producer(u, r), r);
end;

function in_free_queue(t: tag_t): boolean;
begin
  for q: queue_slot_t do
    if q < free_count & free_queue[q] = t then
      return true;
    end;
  end;
  return false;
end;

function killed(u: uop_t): boolean;
begin
  return kill & u > kill_age;
end;

-- A tag that rename frees or hands out again must be named by no map,
-- checkpoint, waiting source, live destination, store source or pending
-- pass-map entry. Store sources that name a stored uop are left out, because
-- the pass rewrites them from the pass map, and so are entries of squashed
-- uops, which the kill drops without a pair. A stored uop's destination is
-- left out too, since the drain released it.
function named_tag(t: tag_t): boolean;
var p: pointer_t;
begin
  for r: arch_t do
    if map_tag(UOPS + 1, r) = t then
      return true;
    end;
  end;
  for u: uop_t do
    if live_branch(u) then
      for r: arch_t do
        if map_tag(u, r) = t then
          return true;
        end;
      end;
    end;
    if renamed(u) & program[u].writes & uops[u].place != RETIRED & uops[u].place != STORE
       & uops[u].tag = t then
      return true;
    end;
    if renamed(u) & uops[u].place = QUEUE then
      for s: source_t do
        if program[u].reads[s] & !uops[u].source[s].held & uops[u].source[s].tag = t then
          return true;
        end;
      end;
    end;
  end;
  p := head;
  while held_entry(p) do
    alias e: store[position(p)] do
      if uops[e.uop].place != SQUASHED then
        for s: source_t do
          if e.source[s].poisoned & !e.source[s].named & e.source[s].tag = t then
            return true;
          end;
          if running & e.source[s].poisoned & e.source[s].named
             & pass_map[e.source[s].arch].valid & pass_map[e.source[s].arch].tag = t then
            return true;
          end;
        end;
      end;
    end;
    p := advance(p);
  end;
  return false;
end;

procedure free_tag(t: tag_t);
begin
  assert "freed tag is named by nothing" !named_tag(t);
  assert "tag is freed once" !free[t] & !released[t] & !in_free_queue(t);
  free[t] := true;
end;

function previous_tag(u: uop_t): tag_t;
begin
  return producer_tag(producer_of(u, program[u].dest), program[u].dest);
end;

-- Without PREVIOUS_AT_COMPLETION, every step that can drop the last name of a
-- previous tag ends here.
procedure free_previous_tags();
var p: age_t;
begin
  if !PREVIOUS_AT_COMPLETION then
    for u: uop_t do
      if renamed(u) & program[u].writes & uops[u].place != RETIRED & !uops[u].previous_freed then
        p := producer_of(u, program[u].dest);
        if (p = 0 | uops[p].place = RETIRED) & !named_tag(previous_tag(u)) then
          free_tag(previous_tag(u));
          uops[u].previous_freed := true;
        end;
      end;
    end;
  end;
end;

-- rename's own view of the names of a tag: its maps, the maps of its
-- checkpoints and the sources that wait in the issue queue
function rename_names(t: tag_t): boolean;
begin
  for r: arch_t do
    if map_tag(UOPS + 1, r) = t then
      return true;
    end;
  end;
  for u: uop_t do
    if live_branch(u) then
      for r: arch_t do
        if map_tag(u, r) = t then
          return true;
        end;
      end;
    end;
    if renamed(u) & uops[u].place = QUEUE then
      for s: source_t do
        if program[u].reads[s] & !uops[u].source[s].held & uops[u].source[s].tag = t then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- A released tag can be handed out once nothing of rename names it, but not
-- to a writer of a register whose pair for the tag is still to come. Without
-- PUSH_BEFORE_PAIR it is pushed into the block's queue only when no pair for
-- it is to come.
function available(t: tag_t): boolean;
begin
  return free[t] | released[t] & !rename_names(t);
end;

function usable(t: tag_t; r: arch_t): boolean;
begin
  return available(t) & (!PAIR_BEFORE_REUSE | !pending_pair[t][r]);
end;

function store_names(t: tag_t): boolean;
var p: pointer_t;
begin
  p := head;
  while held_entry(p) do
    alias e: store[position(p)] do
      if !killed(e.uop) then
        for s: source_t do
          if e.source[s].poisoned & e.source[s].tag = t then
            return true;
          end;
        end;
      end;
    end;
    p := advance(p);
  end;
  return false;
end;

function pushable(t: tag_t): boolean;
begin
  return available(t) & (PUSH_PAST_STORE | !store_names(t))
         & (!PAIR_BEFORE_REUSE | PUSH_BEFORE_PAIR | forall r: arch_t do !pending_pair[t][r] end);
end;

procedure take_tag(t: tag_t);
begin
  if released[t] then
    assert "reused tag is named by nothing" !named_tag(t);
    cover "a released tag is handed out again before its pair"
      exists r: arch_t do pending_pair[t][r] end;
  end;
  assert "tag is taken once" !in_free_queue(t);
  released[t] := false;
  free[t] := false;
end;

function queue_used(): 0..UOPS;
var n: 0..UOPS;
begin
  n := 0;
  for u: uop_t do
    if renamed(u) & uops[u].place = QUEUE & !uops[u].reserved then
      n := n + 1;
    end;
  end;
  return n;
end;

function reserved_entries(): 0..UOPS;
var n: 0..UOPS;
begin
  n := 0;
  for u: uop_t do
    if renamed(u) & uops[u].reserved then
      n := n + 1;
    end;
  end;
  return n;
end;

function next_fetch(): age_t;
begin
  for u: uop_t do
    if u <= length & uops[u].place = FETCH then
      return u;
    end;
  end;
  return 0;
end;

function checkpoint_free(c: checkpoint_t): boolean;
begin
  for u: uop_t do
    if live_branch(u) & uops[u].checkpoint = c then
      return false;
    end;
  end;
  return true;
end;

function ready(u: uop_t; s: source_t): boolean;
begin
  return !program[u].reads[s] | uops[u].source[s].held | written[uops[u].source[s].tag];
end;

function poisoned_source(u: uop_t; s: source_t): boolean;
begin
  return program[u].reads[s] & !uops[u].source[s].held & poison[uops[u].source[s].tag].set;
end;

function youngest_stored(): age_t;
begin
  if occupancy() = 0 then
    return 0;
  end;
  return store[position((tail + 2 * STORE_ENTRIES - 1) % (2 * STORE_ENTRIES))].uop;
end;

function drain_ready(): boolean;
begin
  return !running & occupancy() < store_limit;
end;

function drainable(u: uop_t): boolean;
begin
  return renamed(u) & uops[u].place = QUEUE
         & (exists s: source_t do poisoned_source(u, s) end)
         & forall s: source_t do poisoned_source(u, s) | ready(u, s) end;
end;

function slice_valid(r: arch_t): boolean;
begin
  return exists e: epoch_t do masks[e][r] end;
end;

-- data check: a source names its true producer's current tag
procedure check_source(u: uop_t; s: source_t; t: tag_t);
var p: age_t;
begin
  p := uops[u].source[s].producer;
  assert "source names its true producer" t = producer_tag(p, program[u].source[s]);
  if p != 0 then
    assert "producer is not squashed" uops[p].place != SQUASHED;
  end;
end;

function next_retire(): age_t;
begin
  for u: uop_t do
    if u <= length & uops[u].place != RETIRED & uops[u].place != SQUASHED then
      return u;
    end;
  end;
  return 0;
end;

procedure return_reinsert_credit(u: uop_t);
begin
  if uops[u].reserved then
    uops[u].reserved := false;
    reinsert_credits_in_flight := reinsert_credits_in_flight + 1;
  end;
end;

procedure clear_uop(u: uop_t);
begin
  undefine uops[u].tag;
  undefine uops[u].source;
  undefine uops[u].epoch;
  undefine uops[u].checkpoint;
  uops[u].reserved := false;
  uops[u].resolved := false;
  uops[u].previous_freed := false;
end;

procedure clear_poison(t: tag_t);
begin
  poison[t].set := false;
  undefine poison[t].epoch;
  poison[t].drained := false;
  poison[t].setter := 0;
end;

-- slice buffer

procedure start_pass();
begin
  running := true;
  finish := tail;
  last_age := 0;
  for r: arch_t do
    pass_map[r].valid := false;
    undefine pass_map[r].tag;
  end;
  for t: tag_t do
    taken[t] := false;
  end;
end;

-- the block drops a slice map entry whose tag is handed out again
procedure drop_reused(t: tag_t);
begin
  for r: arch_t do
    if slice_valid(r) & slice_map[r] = t then
      cover "a slice map entry is dropped" true;
      for e: epoch_t do
        masks[e][r] := false;
      end;
    end;
  end;
end;

procedure receive_allocate(t: tag_t);
begin
  assert "unexpected allocation of a tag in the free queue" !in_free_queue(t);
  clear_poison(t);
  drop_reused(t);
end;

procedure receive_miss(t: tag_t; e: epoch_t);
begin
  poison[t].set := true;
  poison[t].epoch := e;
  poison[t].drained := false;
  poison[t].setter := 0;
  outstanding[e] := true;
end;

procedure receive_return(e: epoch_t);
begin
  assert "unexpected return of an epoch that is not outstanding" outstanding[e];
  cover "a return during a pass" running;
  cover "a return with the store full and a poisoned consumer waiting"
    occupancy() = store_limit
    & exists u: uop_t do renamed(u) & uops[u].place = QUEUE & exists s: source_t do poisoned_source(u, s) end end;
  for t: tag_t do
    if poison[t].set & poison[t].epoch = e then
      clear_poison(t);
    end;
  end;
  outstanding[e] := false;
  if !running then
    start_pass();
  end;
end;

procedure receive_drain(u: uop_t);
var first: source_t;
  found: boolean;
  k: slot_t;
begin
  assert "unexpected drain while drain_ready is low" drain_ready();
  cover "an older uop drains after a younger branch that has not drained"
    exists v: uop_t do v > u & renamed(v) & program[v].kind = BRANCH & uops[v].place != STORE end;
  assert "drain out of program order" youngest_stored() < u;
  k := position(tail);
  alias e: store[k]; x: uops[u]; i: program[u] do
    found := false;
    first := 0;
    for s: source_t do
      e.source[s].poisoned := poisoned_source(u, s);
      if e.source[s].poisoned then
        e.source[s].arch := i.source[s];
        e.source[s].tag := x.source[s].tag;
        e.source[s].named := slice_valid(i.source[s]) & slice_map[i.source[s]] = x.source[s].tag;
        if !found then
          first := s;
          found := true;
        end;
      else
        undefine e.source[s].arch;
        undefine e.source[s].tag;
        e.source[s].named := false;
        if i.reads[s] & !x.source[s].held then
          assert "operand of a drain is ready" written[x.source[s].tag];
          check_source(u, s, x.source[s].tag);
        end;
      end;
    end;
    assert "drained uop has a poisoned source" found;

    e.uop := u;
    e.joined := false;
    e.branch := i.kind = BRANCH;
    if e.branch then
      e.checkpoint := x.checkpoint;
    else
      undefine e.checkpoint;
    end;
    e.writes := i.writes;
    e.epoch := poison[x.source[first].tag].epoch;
    if i.writes then
      e.dest := i.dest;
      e.tag := x.tag;
    else
      undefine e.dest;
      undefine e.tag;
    end;
    tail := advance(tail);

    if i.writes then
      poison[x.tag].set := true;
      poison[x.tag].epoch := e.epoch;
      poison[x.tag].drained := true;
      poison[x.tag].setter := u;
      slice_map[i.dest] := x.tag;
      masks[e.epoch][i.dest] := true;
      assert "released tag is not released again" !released[x.tag];
      released[x.tag] := true;
      if !PAIR_FOR_EACH_RELEASE then
        for r: arch_t do
          pending_pair[x.tag][r] := false;
        end;
      end;
      pending_pair[x.tag][i.dest] := true;
    end;

    if e.branch then
      alias row: rows[x.checkpoint] do
        row.valid := true;
        row.age := u;
        for t: tag_t do
          row.poison[t] := poison[t].set;
        end;
        row.tail := tail;
        row.slice_map := slice_map;
        row.masks := masks;
      end;
    end;

    -- a drain whose epoch has already returned needs a pass of its own
    if !outstanding[e.epoch] then
      start_pass();
    end;

    return_reinsert_credit(u);
    x.place := STORE;
    undefine x.epoch;
  end;
end;

procedure clear_row(c: checkpoint_t);
begin
  rows[c].valid := false;
  undefine rows[c].age;
  undefine rows[c].poison;
  undefine rows[c].tail;
  undefine rows[c].slice_map;
  undefine rows[c].masks;
end;

procedure clear_entry(p: pointer_t);
begin
  undefine store[position(p)];
end;

procedure receive_mispredict(b: uop_t; c: checkpoint_t);
var p: pointer_t;
  before: array[tag_t] of boolean;
begin
  if rows[c].valid & rows[c].age = b then
    for t: tag_t do
      before[t] := poison[t].set;
    end;
    for t: tag_t do
      if poison[t].set & poison[t].drained & !rows[c].poison[t] then
        assert "restore clears no bit of a miss or an older uop" poison[t].setter > b;
        clear_poison(t);
      end;
    end;
    for t: tag_t do
      assert "restore sets no poison bit" before[t] | !poison[t].set;
    end;
    cover "a restore keeps the bit of an older uop"
      exists t: tag_t do poison[t].set & poison[t].drained & poison[t].setter < b end;
    restored := true;

    assert "restore only for a branch that is still in the store" uops[b].place = STORE;

    -- During a pass the tail stays and the kill filter drops the younger
    -- entries, because the pass empties the store anyway.
    if running then
      if !kill | b < kill_age then
        kill_age := b;
      end;
      kill := true;
    else
      p := rows[c].tail;
      while held_entry(p) do
        clear_entry(p);
        p := advance(p);
      end;
      tail := rows[c].tail;
      slice_map := rows[c].slice_map;
      masks := rows[c].masks;
    end;
  else
    cover "a mispredict during a pass" running;

    -- the filter keeps the oldest age until its pass completes
    if !kill | b < kill_age then
      kill_age := b;
    end;
    kill := true;
    if !running then
      start_pass();
    end;
  end;
end;

procedure squash_younger(b: uop_t);
var squashed: array[uop_t] of boolean;
  stored: array[uop_t] of boolean;
begin
  for v: uop_t do
    squashed[v] := v > b & renamed(v);
    stored[v] := squashed[v] & uops[v].place = STORE;
    if squashed[v] then
      return_reinsert_credit(v);
      uops[v].place := SQUASHED;
    end;
  end;
  for v: uop_t do
    if squashed[v] then
      -- a stored uop's tag was released, and its pair will never come
      if program[v].writes & stored[v] then
        pending_pair[uops[v].tag][program[v].dest] := false;
      elsif program[v].writes then
        free_tag(uops[v].tag);
      end;
      clear_uop(v);
    end;
  end;
end;

-- startstates

procedure set_alu(u: uop_t; d: arch_t; a: arch_t; two: boolean; b: arch_t);
begin
  program[u].kind := ALU;
  program[u].writes := true;
  program[u].dest := d;
  program[u].reads[0] := true;
  program[u].source[0] := a;
  program[u].reads[1] := two;
  if two then
    program[u].source[1] := b;
  else
    undefine program[u].source[1];
  end;
end;

procedure set_load(u: uop_t; d: arch_t);
begin
  program[u].kind := LOAD;
  program[u].writes := true;
  program[u].dest := d;
  program[u].reads[0] := false;
  program[u].reads[1] := false;
  undefine program[u].source;
  program[u].hits := true;
  program[u].misses := true;
end;

procedure set_branch(u: uop_t; reads: boolean; a: arch_t);
begin
  program[u].kind := BRANCH;
  program[u].writes := false;
  undefine program[u].dest;
  program[u].reads[0] := reads;
  if reads then
    program[u].source[0] := a;
  else
    undefine program[u].source[0];
  end;
  program[u].reads[1] := false;
  undefine program[u].source[1];
  program[u].mispredicts := true;
end;

procedure reset();
var n: 0..ARCH_REGS;
begin
  undefine program;
  length := 0;
  for u: uop_t do
    uops[u].place := FETCH;
    clear_uop(u);
  end;
  n := 0;
  for t: tag_t do
    free[t] := true;
    released[t] := false;
    for r: arch_t do
      pending_pair[t][r] := false;
    end;
    holder[t] := 0;
    written[t] := false;
    clear_poison(t);
    if n < ARCH_REGS then
      initial_tag[n] := t;
      written[t] := true;
      free[t] := false;
      n := n + 1;
    end;
  end;
  queue_limit := QUEUE_ENTRIES;
  store_limit := STORE_ENTRIES;
  stored_branch_flush := false;
  rename_credits := FREE_DEPTH;
  free_limit := FREE_DEPTH;
  free_credits_in_flight := 0;
  reinsert_credits_in_flight := 0;
  for e: epoch_t do
    load_outstanding[e] := false;
    outstanding[e] := false;
    for r: arch_t do
      masks[e][r] := false;
    end;
  end;
  undefine store;
  head := 0;
  tail := 0;
  undefine slice_map;
  running := false;
  undefine finish;
  kill := false;
  kill_age := 0;
  last_age := 0;
  for r: arch_t do
    pass_map[r].valid := false;
    undefine pass_map[r].tag;
  end;
  undefine free_queue;
  free_count := 0;
  for t: tag_t do
    taken[t] := false;
  end;
  credits := REINSERT_CREDITS;
  for c: checkpoint_t do
    clear_row(c);
  end;
  restored := false;
end;

-- take away tags so that only n are left for this case
procedure keep_tags(n: 0..PHYS_REGS);
var k: 0..PHYS_REGS;
begin
  k := 0;
  for t: tag_t do
    if k >= n then
      free[t] := false;
    end;
    k := k + 1;
  end;
end;

-- A case leaves the tags that it does not keep unused, and they add no states.
procedure load_case(k: case_t);
var tags: 0..PHYS_REGS;
begin
  tags := 7;
  switch k

  -- (a) S1 writes R1 and drains, L writes R1 and misses, S3 reads R1. S3 is a
  -- branch so that the case fits in the tags.
  case 1:
    set_load(1, 0);
    set_alu(2, 1, 0, false, 0);
    set_load(3, 1);
    set_branch(4, true, 1);
    length := 4;

  -- (b) a drained branch is reinserted and then mispredicts
  case 2:
    set_load(1, 0);
    set_branch(2, true, 0);
    set_alu(3, 1, 0, false, 0);
    set_alu(4, 0, 1, false, 0);
    length := 4;

  -- (c) consumers of stored uops fill the queue while the pass needs credits
  case 3:
    set_load(1, 0);
    set_load(2, 1);
    set_alu(3, 0, 0, true, 1);
    set_alu(4, 1, 0, false, 0);
    set_alu(5, 0, 0, false, 0);
    length := 5;
    queue_limit := 1;
    store_limit := 1;

  -- (d) the pass meets uops of another epoch with few free tags
  case 4:
    set_load(1, 0);
    set_load(2, 1);
    set_alu(3, 0, 0, false, 0);
    set_alu(4, 1, 0, true, 1);
    set_alu(5, 0, 1, false, 0);
    length := 5;
    tags := ARCH_REGS + FREE_DEPTH + 1;

  -- DR-3 a consumer with sources in two epochs
  case 5:
    set_load(1, 0);
    set_load(2, 1);
    set_alu(3, 0, 0, false, 0);
    set_alu(4, 1, 0, true, 1);
    length := 4;

  -- DR-7 an older uop drains after a younger branch that never drains
  case 6:
    set_load(1, 0);
    set_alu(2, 1, 0, false, 0);
    set_branch(3, false, 0);
    set_alu(4, 0, 0, false, 0);
    length := 4;

  -- DR-8 an older uop drains again after the branch's row was written
  case 7:
    set_load(1, 0);
    set_load(2, 1);
    set_alu(3, 0, 0, true, 1);
    set_branch(4, true, 0);
    set_alu(5, 1, 0, false, 0);
    length := 5;
    stored_branch_flush := true;

  -- DR-9 a consumer stays in the queue across the pass of its producer
  case 8:
    set_load(1, 0);
    set_alu(2, 1, 0, false, 0);
    set_alu(3, 0, 0, false, 0);
    set_alu(4, 0, 1, false, 0);
    length := 4;
    store_limit := 2;

  -- B-5 a later writer of the same register can take a drained uop's tag
  case 9:
    set_load(1, 0);
    set_alu(2, 0, 0, false, 0);
    set_load(3, 0);
    set_alu(4, 0, 1, false, 0);
    set_alu(5, 1, 0, false, 0);
    length := 5;

  -- B-6 rename's only free tag waits for the pair of the uop that needs a tag
  case 10:
    set_load(1, 0);
    set_alu(2, 1, 0, false, 0);
    set_alu(3, 0, 1, false, 0);
    set_load(4, 1);
    set_load(5, 0);
    set_load(6, 1);
    length := 6;
    tags := 6;
    free_limit := 1;
    rename_credits := 1;

  -- B-6 a stored writer of R0 takes the tag that a younger stored writer of R0
  -- released
  case 11:
    set_load(1, 0);
    set_alu(2, 1, 0, false, 0);
    set_alu(3, 0, 1, false, 0);
    set_alu(4, 0, 0, false, 0);
    set_alu(5, 0, 1, false, 0);
    length := 5;
    free_limit := 1;
    rename_credits := 1;

  -- B-6 as case 10, but the new writer of R0 reads A3 and waits, so it names
  -- A3's released tag
  case 12:
    set_load(1, 0);
    set_alu(2, 1, 0, false, 0);
    set_alu(3, 0, 1, false, 0);
    set_load(4, 1);
    set_alu(5, 0, 0, false, 0);
    set_load(6, 1);
    length := 6;
    tags := 6;
    free_limit := 1;
    rename_credits := 1;

  -- B-5 a tag released twice, for R0 and then for R1, while the first pair is
  -- still to come (7 uops and 9 tags, in its replay only)
  case 13:
    set_load(1, 0);
    set_alu(2, 0, 0, false, 0);
    set_load(3, 0);
    set_alu(4, 1, 0, false, 0);
    set_load(5, 1);
    set_alu(6, 0, 0, false, 0);
    set_alu(7, 1, 0, false, 0);
    length := 7;
    tags := 9;

  -- R-2 a reinserted group drains again on L1, and the next pass starts with
  -- one tag for its two writers. B4 compares R1 and R0 and resolves as
  -- predicted, L1 and L5 miss, and L6 and L7 hit (7 uops and 8 tags, with
  -- groups of two, in its replay only).
  case 14:
    set_load(1, 0);
    set_alu(2, 1, 0, false, 0);
    set_alu(3, 0, 0, false, 0);
    set_branch(4, true, 1);
    program[4].reads[1] := true;
    program[4].source[1] := 0;
    program[4].mispredicts := false;
    set_load(5, 0);
    set_load(6, 1);
    set_load(7, 0);
    program[1].hits := false;
    program[5].hits := false;
    program[6].misses := false;
    program[7].misses := false;
    length := 7;
    tags := 8;

  -- shared epoch: A3 reads both misses, A4 and A5 hold in the first pass,
  -- and L6 keeps L2's epoch outstanding after L2's data is back (8 tags, in
  -- hand runs only)
  case 15:
    set_load(1, 0);
    set_load(2, 1);
    set_alu(3, 0, 0, true, 1);
    set_alu(4, 1, 0, false, 0);
    set_alu(5, 1, 0, false, 0);
    set_load(6, 0);
    program[1].hits := false;
    program[2].hits := false;
    program[6].hits := false;
    length := 6;
    tags := 8;
    free_limit := 1;
    rename_credits := 1;
  end;
  keep_tags(tags);
end;

ruleset k: case_t do
  startstate "case"
    reset();
    load_case(k);
  end;
end;

-- rename

ruleset t: tag_t; c: checkpoint_t do
  rule "rename"
    next_fetch() != 0
    & queue_used() < queue_limit
    & (!program[next_fetch()].writes | usable(t, program[next_fetch()].dest))
    & (program[next_fetch()].kind != BRANCH | checkpoint_free(c))
    & (!TAG_RESERVE | !program[next_fetch()].writes | rename_credits = 0
       | !exists k: tag_t do pushable(k) end)
  ==>
  var u: uop_t;
  begin
    u := next_fetch();
    alias x: uops[u]; i: program[u] do
      for s: source_t do
        if i.reads[s] then
          x.source[s].producer := producer_of(u, i.source[s]);
          x.source[s].tag := map_tag(u, i.source[s]);
          x.source[s].held := false;
        else
          undefine x.source[s];
        end;
      end;
      if i.writes then
        take_tag(t);
        holder[t] := u;
        x.tag := t;
        written[t] := false;
        receive_allocate(t);
      end;
      if i.kind = BRANCH then
        x.checkpoint := c;
      end;
      x.place := QUEUE;
    end;
    free_previous_tags();
  end;
end;

ruleset t: tag_t do
  rule "push free tag"
    rename_credits > 0 & pushable(t)
  ==>
  begin
    take_tag(t);
    assert "unexpected push into a full free-tag queue" free_count < free_limit;
    cover "a released tag is pushed before its pair" exists r: arch_t do pending_pair[t][r] end;
    cover "a pass waits for a free tag"
      running & head != finish & free_count = 0 & store[position(head)].writes & !killed(store[position(head)].uop);
    free_queue[free_count] := t;
    free_count := free_count + 1;
    rename_credits := rename_credits - 1;
  end;
end;

rule "free-tag credit"
  free_credits_in_flight > 0
==>
begin
  assert "unexpected free-tag credit" rename_credits < free_limit;
  free_credits_in_flight := free_credits_in_flight - 1;
  rename_credits := rename_credits + 1;
end;

rule "retire"
  next_retire() != 0 & uops[next_retire()].place = DONE
==>
var u: uop_t;
begin
  u := next_retire();
  uops[u].place := RETIRED;
  if program[u].writes & !uops[u].previous_freed then
    free_tag(previous_tag(u));
  end;
  free_previous_tags();
end;

-- issue queue

ruleset u: uop_t do
  rule "issue"
    renamed(u) & uops[u].place = QUEUE & program[u].kind != LOAD
    & forall s: source_t do ready(u, s) & !poisoned_source(u, s) end
  ==>
  begin
    for s: source_t do
      if program[u].reads[s] & !uops[u].source[s].held then
        check_source(u, s, uops[u].source[s].tag);
        assert "issued source is written by its producer"
          uops[u].source[s].producer = 0
          | uops[uops[u].source[s].producer].place = DONE
          | uops[uops[u].source[s].producer].place = RETIRED;
      end;
    end;
    return_reinsert_credit(u);
    uops[u].place := DONE;
    undefine uops[u].source;
    if program[u].writes then
      written[uops[u].tag] := true;
    end;
    if program[u].kind = BRANCH then
      uops[u].resolved := true;
      undefine uops[u].checkpoint;
    end;
    free_previous_tags();
  end;

  rule "mispredict"
    renamed(u) & uops[u].place = QUEUE & program[u].kind = BRANCH & program[u].mispredicts
    & !uops[u].resolved
    & forall s: source_t do ready(u, s) & !poisoned_source(u, s) end
  ==>
  var c: checkpoint_t;
  begin
    cover "a reinserted branch mispredicts" uops[u].reserved;
    for s: source_t do
      if program[u].reads[s] & !uops[u].source[s].held then
        check_source(u, s, uops[u].source[s].tag);
      end;
    end;
    return_reinsert_credit(u);
    c := uops[u].checkpoint;
    uops[u].place := DONE;
    undefine uops[u].source;
    uops[u].resolved := true;
    undefine uops[u].checkpoint;
    squash_younger(u);
    receive_mispredict(u, c);
    free_previous_tags();
  end;

  rule "flush at a stored branch"
    stored_branch_flush & renamed(u) & uops[u].place = STORE
    & program[u].kind = BRANCH & !uops[u].resolved
  ==>
  begin
    uops[u].resolved := true;
    squash_younger(u);
    receive_mispredict(u, uops[u].checkpoint);
    free_previous_tags();
  end;

  rule "drain"
    drainable(u) & drain_ready() & youngest_stored() < u
  ==>
  begin
    receive_drain(u);
    free_previous_tags();
  end;
end;

ruleset u: uop_t; v: uop_t do
  rule "drain two"
    GROUP_DRAINS & u < v & drainable(u) & drainable(v)
    & !running & occupancy() + 2 <= store_limit & youngest_stored() < u
  ==>
  begin
    receive_drain(u);
    receive_drain(v);
    store[position((tail + 2 * STORE_ENTRIES - 1) % (2 * STORE_ENTRIES))].joined := true;
    free_previous_tags();
  end;
end;

rule "reinsertion credit"
  reinsert_credits_in_flight > 0
==>
begin
  assert "unexpected reinsertion credit" credits < REINSERT_CREDITS;
  cover "a pass waits for a reinsertion credit" running & head != finish & credits = 0;
  reinsert_credits_in_flight := reinsert_credits_in_flight - 1;
  credits := credits + 1;
end;

-- load unit

ruleset u: uop_t do
  rule "load hit"
    renamed(u) & uops[u].place = QUEUE & program[u].kind = LOAD & program[u].hits
  ==>
  begin
    return_reinsert_credit(u);
    uops[u].place := DONE;
    undefine uops[u].source;
    written[uops[u].tag] := true;
  end;
end;

ruleset u: uop_t; e: epoch_t do
  rule "load miss"
    renamed(u) & uops[u].place = QUEUE & program[u].kind = LOAD & program[u].misses
  ==>
  begin
    return_reinsert_credit(u);
    uops[u].place := MISSING;
    undefine uops[u].source;
    uops[u].epoch := e;
    load_outstanding[e] := true;
    receive_miss(uops[u].tag, e);
  end;
end;

-- Without RETIRE_AFTER_RETURN the load completes here. With it the load
-- waits for its epoch's return, and only its tag is written.
ruleset u: uop_t do
  rule "load data"
    SHARED_EPOCH_DATA & renamed(u) & uops[u].place = MISSING & !written[uops[u].tag]
    & exists v: uop_t do
        v != u & renamed(v) & uops[v].place = MISSING & uops[v].epoch = uops[u].epoch
      end
  ==>
  begin
    written[uops[u].tag] := true;
    if !RETIRE_AFTER_RETURN then
      uops[u].place := DONE;
      undefine uops[u].epoch;
    end;
  end;
end;

ruleset e: epoch_t do
  rule "miss return"
    load_outstanding[e]
  ==>
  begin
    for u: uop_t do
      if u <= length & uops[u].place = MISSING & uops[u].epoch = e then
        uops[u].place := DONE;
        undefine uops[u].epoch;
        written[uops[u].tag] := true;
      end;
    end;
    load_outstanding[e] := false;
    receive_return(e);
  end;
end;

-- reinsertion pass

-- A group leaves only with a credit and a tag for each of its lanes that is
-- not killed or, with LEADING_LANES, for its first lane. Its second lane
-- follows with what it finds then.
function group_ready(): boolean;
var lanes: 0..2;
  writers: 0..2;
  p: pointer_t;
begin
  lanes := 0;
  writers := 0;
  p := head;
  for lane: 0..1 do
    if lane = 0 | GROUP_DRAINS & !store[position(head)].joined & p != finish
                  & store[position(p)].joined then
      if !killed(store[position(p)].uop) & (lane = 0 | !LEADING_LANES) then
        lanes := lanes + 1;
        if store[position(p)].writes then
          writers := writers + 1;
        end;
      end;
      p := advance(p);
    end;
  end;
  return credits >= lanes & free_count >= writers;
end;

rule "reinsert"
  running & head != finish & group_ready()
==>
var t: tag_t;
  old: tag_t;
  u: uop_t;
  k: slot_t;
begin
  k := position(head);
  alias e: store[k] do
    u := e.uop;
    if kill & u > kill_age then
      assert "killed entry belongs to a squashed uop" uops[u].place = SQUASHED;
    else
      assert "reinserted uop is in the store once" uops[u].place = STORE;
      assert "reinsertion in program order" last_age < u;
      last_age := u;

      for s: source_t do
        if e.source[s].poisoned then
          cover "a source takes the pass map's tag" e.source[s].named;
          cover "a missing load's consumer keeps its tag past a stored writer"
            !e.source[s].named & pass_map[e.source[s].arch].valid;
          if e.source[s].named & pass_map[e.source[s].arch].valid then
            uops[u].source[s].tag := pass_map[e.source[s].arch].tag;
          else
            uops[u].source[s].tag := e.source[s].tag;
          end;
          check_source(u, s, uops[u].source[s].tag);
        elsif program[u].reads[s] then
          uops[u].source[s].held := true;
          undefine uops[u].source[s].tag;
        end;
      end;

      if e.writes then
        t := free_queue[0];
        for q: queue_slot_t do
          if q + 1 < free_count then
            free_queue[q] := free_queue[q + 1];
          end;
        end;
        free_count := free_count - 1;
        undefine free_queue[free_count];
        if CREDIT_AT_TAKE then
          rename_credits := rename_credits + 1;
        else
          free_credits_in_flight := free_credits_in_flight + 1;
        end;
        clear_poison(t);
        drop_reused(t);
        holder[t] := u;
        written[t] := false;
        pass_map[e.dest].valid := true;
        pass_map[e.dest].tag := t;

        -- A taken tag was pushed while nothing named it, so the stored uop's
        -- value has no reader outside the store, and its pair would rewrite
        -- the consumers of the tag's new owner.
        if TAKEN_TAG_PAIR & taken[e.tag] then
          cover "a pair carries its new tag as its old tag" true;
          old := t;
        else
          old := e.tag;
        end;
        taken[t] := true;
        if PUSH_BEFORE_PAIR then
          for r: arch_t do
            pending_pair[t][r] := false;
          end;
        end;

        -- Rename rewrites the entry of the register that holds the old tag, and
        -- its maps follow the ghost tag. No other writer of the register may
        -- own the old tag, or its consumers would be rewritten too.
        assert "pair rewrites no other writer of its register"
          holder[old] = u | holder[old] = 0
          | !renamed(holder[old]) | uops[holder[old]].place = RETIRED
          | !program[holder[old]].writes | program[holder[old]].dest != e.dest;
        assert "pair rewrites no map entry of another producer"
          (map_tag(UOPS + 1, e.dest) != old | map_producer(UOPS + 1, e.dest) = u)
          & forall v: uop_t do
              !live_branch(v) | map_tag(v, e.dest) != old | map_producer(v, e.dest) = u
            end;
        pending_pair[old][e.dest] := false;

        -- tag rewriting in the issue queue, by register and old tag
        for v: uop_t do
          if renamed(v) & uops[v].place = QUEUE then
            for s: source_t do
              if program[v].reads[s] & !uops[v].source[s].held & program[v].source[s] = e.dest
                 & uops[v].source[s].tag = old then
                cover "a waiting consumer is rewritten" true;
                assert "pair rewrites no consumer of another producer"
                  uops[v].source[s].producer = u;
                uops[v].source[s].tag := t;
              end;
            end;
          end;
        end;
        uops[u].tag := t;
      end;

      if e.branch & rows[e.checkpoint].valid & rows[e.checkpoint].age = u then
        clear_row(e.checkpoint);
      end;

      cover "a reinserted uop still waits on an outstanding epoch"
        exists s: source_t do e.source[s].poisoned & poison[uops[u].source[s].tag].set end;
      assert "reinsertion finds a reserved queue entry" credits > 0;
      credits := credits - 1;
      uops[u].reserved := true;
      uops[u].place := QUEUE;
    end;
    clear_entry(head);
    head := advance(head);
  end;
  free_previous_tags();
end;

rule "pass complete"
  running & head = finish
==>
begin
  assert "store is empty after a pass" head = tail;
  running := false;
  kill := false;
  kill_age := 0;
  last_age := 0;
  for e: epoch_t do
    for r: arch_t do
      masks[e][r] := false;
    end;
  end;
  undefine slice_map;
  for r: arch_t do
    pass_map[r].valid := false;
    undefine pass_map[r].tag;
  end;
  for t: tag_t do
    taken[t] := false;
  end;
  for c: checkpoint_t do
    clear_row(c);
  end;
  head := 0;
  tail := 0;
  undefine finish;
  free_previous_tags();
end;

-- a finished program idles, so that a stuck state is a deadlock
rule "idle"
  forall u: uop_t do u > length | uops[u].place = RETIRED | uops[u].place = SQUASHED end
==>
begin
end;

-- properties

invariant "store holds each stored uop exactly once, in order"
  forall u: uop_t do
    (renamed(u) & uops[u].place = STORE)
    ->
    exists p: pointer_t do
      held_entry(p) & store[position(p)].uop = u
    end
  end
  &
  forall p: pointer_t do
    held_entry(p)
    ->
    ((uops[store[position(p)].uop].place = STORE
      | uops[store[position(p)].uop].place = SQUASHED & kill & store[position(p)].uop > kill_age)
     & (advance(p) = tail | !held_entry(advance(p)) | store[position(p)].uop < store[position(advance(p))].uop))
  end;

-- An entry is dropped when its tag is handed out again, so a mask bit may be
-- clear for a stored writer whose tag another uop now owns.
invariant "slice map names the youngest stored writer"
  running
  |
  forall r: arch_t do
    forall e: epoch_t do
      masks[e][r] -> exists p: pointer_t do
        held_entry(p) & store[position(p)].writes & store[position(p)].dest = r & store[position(p)].epoch = e
      end
    end
    &
    forall p: pointer_t do
      (held_entry(p) & store[position(p)].writes & store[position(p)].dest = r
       & !exists q: pointer_t do
           held_entry(q) & store[position(q)].uop > store[position(p)].uop
           & store[position(q)].writes & store[position(q)].dest = r
         end)
      -> (slice_valid(r) -> slice_map[r] = store[position(p)].tag)
         & (holder[store[position(p)].tag] = store[position(p)].uop
            -> masks[store[position(p)].epoch][r] & slice_map[r] = store[position(p)].tag)
    end
    &
    (slice_valid(r) -> exists p: pointer_t do
       held_entry(p) & store[position(p)].writes & store[position(p)].dest = r
     end)
  end;

invariant "stored uop waits on an outstanding epoch or a pass"
  running
  |
  forall p: pointer_t do
    held_entry(p)
    ->
    (outstanding[store[position(p)].epoch]
     & (!store[position(p)].writes | holder[store[position(p)].tag] != store[position(p)].uop
        | poison[store[position(p)].tag].set & poison[store[position(p)].tag].epoch = store[position(p)].epoch))
  end;

invariant "reinsertion credits are conserved"
  credits + reinsert_credits_in_flight + reserved_entries() = REINSERT_CREDITS;

invariant "free-tag credits are conserved"
  rename_credits + free_credits_in_flight + free_count = free_limit;

invariant "unretired uops own distinct tags"
  forall u: uop_t do forall v: uop_t do
    u = v | !renamed(u) | !renamed(v) | !program[u].writes | !program[v].writes
    | uops[u].place = RETIRED | uops[v].place = RETIRED | uops[u].tag != uops[v].tag
    | uops[u].place = STORE & holder[uops[u].tag] != u
    | uops[v].place = STORE & holder[uops[v].tag] != v
  end end;

liveness "every uop retires or is squashed"
  forall u: uop_t do
    u > length | uops[u].place = RETIRED | uops[u].place = SQUASHED
  end;

cover "restore path taken" restored;
