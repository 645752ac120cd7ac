Design review
=============

The plan was reviewed before design work began, against the requirements
alone, by working concrete cases through it. A second reading of the plan
added the cases S-1 to S-6. Each row gives the failing case, its severity, the
change made or the reason for none, and the test or run that covers it. The
status column says whether that test or run exists and passes on the current
design.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - With lane ``i`` tied to bank ``i``, single-uop groups fill the store
       after 256 uops with 768 entries empty.
     - serious
     - Entries are packed. Entry ``n`` is in bank ``n mod 4``, each group is
       rotated from the tail, and each bank has its own row address.
     - bench ``test=fill``: groups of four fill 1,024 entries, single-uop
       groups 1,021, since the registered ``drain_ready`` keeps room for a
       group of four
     - passes
   * - DR-2
     - A drain written to the array one cycle late leaves a consumer's lookup
       in the next cycle reading clear.
     - serious
     - Drain and miss sets are written at the end of the cycle in which they
       are at the pins. The issue queue compares its own same-cycle drains and
       misses.
     - bench ``test=dependences``
     - passes
   * - DR-3
     - Renaming by architectural register picks a later writer when drains
       are out of order, or when a slice spans two passes.
     - serious
     - Drains arrive in program order (asserted in the RTL), every pass
       reinserts the whole store, and the reinsertion bus carries the old and
       new destination tags for the core's tag rewriting.
     - protocol models; bench ``test=dependences``
     - passes
   * - DR-4
     - A released tag handed out again during the miss still reads poisoned.
     - serious
     - ``allocate_`` clears the tag's poison, as does a tag taken from the
       free-tag queue.
     - bench ``test=dependences``
     - passes
   * - DR-5
     - A group accepted in the cycle of a return collides with the pass's
       first bank read.
     - serious
     - The accepted group's bank write goes first and the pass's first read
       follows one cycle later, which keeps the latency at 6 cycles at most.
     - bench ``test=returns``; pipeline model replay ``pipeline_read_first``
     - passes
   * - DR-6
     - One-epoch passes in series break the 256-cycle and 6-cycle figures.
     - serious
     - Each pass reinserts the whole store. A return during a pass is served
       by it.
     - bench ``test=workload`` (empty_cycles 256, return_latency_cycles 5)
       and ``test=returns``
     - passes
   * - DR-7
     - Trimming at a sampled slice position kills uops older than the branch.
     - serious
     - Every entry holds its age, and the trim kills the younger entries.
     - bench ``test=recovery``
     - passes
   * - DR-8
     - Restoring the saved poison vector by AND clears a bit that an older
       uop set.
     - serious
     - A restore clears only bits that a drain set after the row was written
       and that the row has clear. While the branch is in the store those
       drains are all younger. Miss-set bits are never cleared.
     - protocol models; bench ``test=recovery``
     - passes
   * - DR-9
     - A consumer that could not drain before its epoch returned waits on a
       released tag.
     - serious
     - The old and new destination tags on the reinsertion bus are a rewrite
       command for the issue queue and rename.
     - bench ``test=returns``
     - passes
   * - DR-10
     - The lookup path does not close in LVT.
     - serious
     - Decoders, trees and port buffers are SLVT, in a fence of at most
       40 x 40 um under the lookup pins, with a stage budget.
     - runs r10, r12 and r13, whole sign-off: the lookup path meets (r10
       +5.9 ps at SS routed and extracted, lookup_tag to lookup_epoch; r13
       +7.4 ps, lookup_tag to lookup_epoch, in a SIGNOFF PASS run; r07 missed
       by 4.0 ps)
     - passes
   * - DR-11
     - The free-tag bus has no room for store-queue positions, and pins
       freeze at the base.
     - serious
     - ``free_`` is 64 bits in and 8 credit bits out, and every store-queue
       field is at full width in the base, tied off.
     - full-width store-queue fields in the base's ports. The drop revision
       uses them with the base's pins: its bench passes (sign-off's bench
       group, 16 of 16 items) and runs q01 and q02 placed it on the base's
       frozen floorplan, whose frozen items pass the floorplan check. The
       drop is not routed yet
     - passes for pins and function; the drop's layout is open
   * - DR-12
     - The westward buses over the bank columns fill M6.
     - serious
     - Checkpoint macros sit beside rename, each bank column has a routing
       gap, and the specification gives the track budget.
     - runs r04 to r12: no overflow at global route; r07, r09, r10, r12 and
       r13 route with no violation and pass the sign-off routing and DRC
       checks (r10 and r12 with a quarter of each layer kept back at global
       route; r13 reroutes r12's ECO nets)
     - passes
   * - DR-13
     - The drop's 56% cannot hold if read as a routed figure.
     - moderate
     - 56% is a starting figure, measured like the 51%.
     - the drop's first synthesis: 53.7% starting utilization (7,145 um2 of
       cells with the 11,691 um2 of macros in the core of 35,091 um2), by
       the floorplan stage's own report in run q01; 53.65% (7,137 um2) by
       ``check_floorplan`` in run q02 (``make sqr-check``)
     - passes

Cases of the second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S-1
     - A released destination tag is handed out again while map entries and
       waiting sources still name it, so its old and new owners cannot be
       told apart by tag.
     - serious
     - Rename keeps a released tag out of use while a live or saved map
       entry, a waiting source or a store entry names it. The interface
       states the duty, and the bench's rename model keeps it.
     - bench rename model, which asserts the rule at every hand-out and push
     - passes
   * - S-2
     - Reinserted uops need issue-queue entries that only blocked drains can
       free, so a pass can hang, and uops without a destination are never
       held back.
     - serious
     - Reinsertion credits on ``reinsert_credit`` count every uop and back
       each with an issue-queue entry reserved for reinsertion. A pass whose
       reinserted uops drain again while drains wait is not resolved. It
       stalls until their epoch returns, and in ``slb_liveness`` and
       ``slb_sqr_liveness`` no longer after that (C-1).
     - bench ``test=credits``; message model case (c);
       ``tests/slb_open_cases_tb.sv``, which stalls as expected on
       ``slb_liveness`` too (0 credits, 16 of 604 entries out, an epoch
       outstanding)
     - credits pass, the stall while an epoch is outstanding is open
   * - S-3
     - Restoring the row of a branch that was already reinserted brings back
       a stale tail and re-poisons a returned tag.
     - serious
     - A row is valid only while its branch is in the store and its saved
       age matches. Otherwise the trim runs through a pass with the kill
       filter, and the restore never sets a poison bit.
     - bench ``test=recovery``
     - passes
   * - S-4
     - A source poisoned by a missing load that wrote the register after a
       drained uop is rewritten to the drained uop's new tag.
     - serious
     - At the drain the block records whether each poisoned source names a
       uop in the store (producer test against the slice map and the earlier
       lanes). Only those sources are rewritten.
     - bench ``test=dependences``
     - passes
   * - S-5
     - Reinserting every epoch stalls the returned slice behind uops whose
       miss is still outstanding when rename runs short of tags.
     - serious
     - Not fixed. The specification lists it as an open limitation.
     - ``tests/slb_open_cases_tb.sv``, which fails as expected; message model
       case (d)
     - open
   * - S-6
     - A 10-bit age cannot order the uops of a 1,024-entry store.
     - serious
     - Ages are 12 bits on ``drain_``, ``mispredict_`` and in each entry, for
       up to 2,048 uops in flight.
     - bench ``test=recovery`` (700 entries and a branch of age 700)
     - passes

Findings of the protocol models and of the first runs
-----------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M-1
     - Rename hands its last free tags to new uops while the block's free-tag
       queue is empty, and the pass waits for a tag forever.
     - serious
     - Rename pushes a free tag whenever it holds a credit, ahead of its own
       allocations (interface, Free-tag queue).
     - message model replay ``messages_no_reserve``
     - fixed in the interface
   * - M-2
     - With the kill filter only at the read rotator, a younger uop already in
       the rename stage reaches the west pins two cycles after a mispredict.
     - serious
     - The rename stage also drops younger uops: in the cycle after a
       mispredict it sends nothing and trims its held group to the lanes
       older than the branch. The frozen RTL already did this.
     - every bench test checks the pins from the second cycle after each
       mispredict; ``recovery.rename_stage_held``, ``rename_stage7`` to
       ``10`` and their ``_wrap`` cases hold such a group in the rename stage
       (a copy of the RTL without the trim fails them); pipeline model replay
       ``pipeline_rotator_kill``
     - passes
   * - M-3
     - A pass that ends at its last read lets drains in while groups are in
       flight, so a consumer drains in the cycle of its producer's old and new
       tags and keeps a tag that rename then frees.
     - serious
     - A pass ends when its last group is at the west pins (interface, Miss
       and return).
     - pipeline model replay ``pipeline_read_end``
     - fixed in the interface
   * - M-4
     - A branch in the store cannot mispredict, since its condition is
       poisoned, so the restore path is reached only when the branch unit
       reports a branch that is still in the store. A normal core takes the
       pass path every time.
     - moderate
     - None in this revision. The requirements ask for the checkpoints and
       their restore, so both are kept, and the bench's branch unit reports
       such branches to test the restore.
     - message model, DR-8 case
     - open
   * - M-5
     - Each stored uop kept its released tag out of use until its
       reinsertion, so with 160 tags a store of uops with destinations could
       never fill.
     - serious
     - Store entries no longer hold a released tag back. Tag rewriting is
       qualified by the architectural register, and the block drops a slice
       map entry whose tag is handed out again.
     - bench rename model, which still keeps store-named tags out of reuse
     - fixed in the RTL, not exercised by the bench
   * - F-1
     - The take of a free tag cleared its poison from the rename stage on the
       west edge through the array's decoders on the east side in one cycle
       (WNS -1,393 ps at global route in run r03).
     - serious
     - A pushed tag's poison is cleared one cycle after the push, from a
       register beside the array.
     - run r05, which has no path from the free-tag queue into the array
     - passes

Findings of the bench
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - B-1
     - A ``WATERMARK`` write above 2,047 acted as its value modulo 2,048, so
       ``drain_ready`` stayed high with fewer free entries than written.
     - moderate
     - Values above 1,024 are stored as 1,024.
     - bench ``test=ring`` (``ring.watermark``)
     - passes
   * - B-2
     - A restore of a branch that a running pass had already read moved the
       tail behind the pass pointer, and the pass read past its end.
     - serious
     - A restore is taken only when no pass runs or waits in the mispredict's
       cycle; otherwise the pass path serves the recovery.
     - bench ``test=recovery`` (``recovery.restore_behind_pass1``)
     - passes
   * - B-3
     - After a pass-path mispredict that dropped all that a running pass had
       left, ``OCCUPANCY`` and ``STATUS`` bit 0 read 24 and 1 with an empty
       store (random seed 28).
     - moderate
     - Not an RTL fault. The pass still reads the dropped entries, four a
       cycle, as the interface states, and the bench of that time took the
       pass as ended at the mispredict and read the counters too early. The
       reference model now keeps the killed pass's tail. Seed 28 passes on
       the frozen RTL and after; it failed only with the RTL and bench of an
       earlier commit.
     - ``recovery.pass_mispredict_all0`` to ``7`` and
       ``recovery.drops_last_groups8`` to ``14``, which follow seed 28's
       sequence; they pass on the RTL where B-3 was seen too, so they do not
       reproduce its trigger
     - passes
   * - B-4
     - A return in a pass's last two cycles holds ``drain_ready`` low one
       cycle past the pass's end.
     - minor
     - ``drain_ready`` now waits only on a return that asks for a pass. A
       return in the cycle that ends a pass is served by it and no longer
       holds the drains. The model's allowance for the extra cycle is gone.
     - bench ``test=returns`` (``returns.offset0``, ``offset1`` and
       ``pass_end1`` fail on the frozen RTL and pass after the fix)
     - passes
   * - B-5
     - A released tag handed to a writer of the same register while its
       drained uop was still in the store made that uop's old and new pair
       rewrite the new owner's consumers.
     - serious
     - Rename keeps such a tag from writers of the same register, and out of
       the block's queue, until the pair has been seen (interface, Free-tag
       queue).
     - bench rename model
     - fixed in the interface
   * - B-6
     - A pass can wait for ever on tags. Rename may hand the tags that stored
       writers released to its own writers of other registers, but may not
       push them into the block's queue until the writers' pairs are seen.
       When rename's free tags are all such tags and the uops that own the
       others wait on the pass, nothing frees a tag that the queue may take
       (bench ``liveness.stored_writer_tags``: 127 of 143 entries left, the
       queue empty, rename's 8 free tags all released by stored writers).
       Random seeds 36, 87 and 96 stop the same way, but there the bench's
       rename model also keeps 44 to 69 tags that no rule names, through the
       old-to-new links that it follows; without those links the three seeds
       pass on release 1.0.
     - serious
     - Fixed in revisions ``slb_liveness`` and ``slb_sqr_liveness`` for a
       pass whose epochs have all returned (specification, section Tag
       liveness). Rename may push a held tag once it is free, the block
       sends the stored writer of a tag that it has taken in the pass a pair
       that rewrites nothing, and rename keeps each writer's previous tag
       until the writer has completed, so that every reinserted writer gives
       a tag back. Revisions ``slb`` and ``slb_sqr`` keep the fault.
     - ``make liveness-case`` (the directed case stops on its watchdog on
       release 1.0's RTL, 127 of 143 entries left); the fixed revisions'
       run ``test=liveness``, in which the case passes with the previous-tag
       rule (54 loads, the pass ends 32 cycles after the return) and stops
       with ``+early_free`` (85 loads, 119 of 143 entries left); their run
       ``test=credits`` (L-1, L-2 and waiting-consumer cases, which pass);
       random seeds 1 to 120 pass on both; message model case 12 and runs
       ``messages_seven_tags`` and ``messages_five_tags`` pass, with the
       replays ``messages_tag_wait``, ``messages_waiting_consumer`` and
       ``messages_previous_tag`` (previous tags freed at their last
       reference), which deadlock
     - fixed in ``slb_liveness`` and ``slb_sqr_liveness`` for a pass whose
       epochs have all returned, with R-2 and C-1; open in ``slb`` and
       ``slb_sqr``
   * - B-7
     - A pass that a return or a late drain asks for starts in the cycle of a
       restore-requested mispredict, and the checkpoint unit took the restore
       path, which cleared a younger drained uop's poison bit (random seed 38).
     - serious
     - The checkpoint unit counts a pass asked for in that cycle as busy, so
       the mispredict takes the pass path, as the interface's recovery rules
       give.
     - ``recovery.pass_start_return`` and ``recovery.pass_start_late_drain``,
       which fail on the RTL before the fix
     - passes
   * - B-8
     - A mispredict with ``mispredict_restore`` low on an empty store, while
       pass enable is clear, asks for a pass that waits for the enable. The
       bench's reference model required ``drain_ready`` low in the cycle
       after the empty pass had ended (random seed 104).
     - minor
     - Not an RTL fault. The model resolves a pending pass on an empty store
       before it checks ``drain_ready``.
     - random seed 104, which passes since the fix; no directed case yet
     - fixed in the bench

Findings of the review of the drop revision
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D-1
     - With the load-store unit filling the block's position queue ahead of
       its own allocations, 16 positions stay parked in the block at all
       times and the core's stores have 48, a cost that the specification
       did not state. Served the other way round, the slice and the stores
       behind the miss hold all 64 positions, and the first group that needs
       a position waits forever.
     - serious
     - The queue holds a fixed pool of ``SQ_FREE_DEPTH`` = 16 positions,
       pushed after a core reset and refilled only with the old position of
       each store at the west pins. The pool covers the four-cycle round trip
       at four stores a cycle, so a pass never waits for positions or on a
       commit, and a full store empties in 256 cycles for any mix of stores.
       The cost is stated in the specification. The pool lends 16 of the
       core's 64 positions to the block at all times, so the core's own
       stores hold at most 48. The load-store unit's owner must approve this
       with the forwarding predictor, which is an open point of the revision.
     - drop bench ``sqr_workload`` (48 stores in groups of four back to
       back and in groups of one and four in turn, empty in 256 cycles) and
       the bench's load-store unit, which checks the pool at every push
     - fixed in the specification; the case passes on the drop's RTL
   * - D-2
     - A position freed by a commit is pushed, taken by a slice store, and
       kept by a later load that predicted the committed store, so the load
       names an older store that it never predicted.
     - moderate
     - Positions freed by a commit or a kill go only to the core's own,
       younger stores, and a load never drains with a position that is in
       the block's queue. A kept index then names the predicted older store,
       a younger store or none, as the interface states.
     - drop bench ``sqr_not_in_slice`` (the failing case, with the store and
       the load in one group and in two, and a restore that kills the
       predicted store) and ``sqr_same_group``; the bench's load-store unit
       checks every reinserted load index
     - fixed in the specification; the cases pass on the drop's RTL
   * - D-3
     - A group trimmed in the cycle after a mispredict either leaves on a
       recount in front of the leave signal or on its untrimmed store count,
       which takes a position for a dropped store and loses it.
     - minor
     - Nothing leaves in that cycle, as in the base. The recount of the kept
       stores is registered, and from the next cycle the leave test, the
       read pointer and the credits use it. The group is at the west pins
       from the third cycle after the mispredict, with its credits.
     - drop bench ``sqr_mispredict`` (a held group with stores on both sides
       of the branch and one or two positions queued, ``reinsert_valid`` and
       ``free_sq_credit`` checked by cycle)
     - fixed in the specification; the case passes on the drop's RTL
   * - D-4
     - A table write and a position push in the first cycle of
       ``core_reset`` have no stated order against the reset clear.
     - minor
     - The reset clear takes priority, so the table and the queue are empty
       from the second cycle of the reset.
     - drop bench ``sqr_reset`` (``core_reset`` alone in mid-pass, after
       which the next pass takes only positions pushed after the reset). The
       table is not visible at the pins, since a pass clears it, so an RTL
       assertion of the drop checks it in the second cycle of the reset
     - fixed in the specification; the case passes on the drop's RTL
   * - D-5
     - The interface set no time for the pool's pushes after a core reset. A
       load renamed with the position of a store that then commits drains
       with that position before the pool is pushed. The position is then
       pushed as part of the pool, an older slice store takes it at
       reinsertion, and the load leaves naming that store, which it did not
       predict. Found by the drop's message model (case (f)).
     - moderate
     - Until the whole pool has been pushed after a core reset, a load drains
       with kind 0. The interface document states it as a duty of the
       load-store unit.
     - the drop's message model with the duty (passes) and the replay
       ``messages_late_pool`` without it (fails); the drop bench's load-store
       unit keeps the duty in every case, and no case breaks it on purpose
     - fixed in the interface
   * - D-6
     - The interface had the load-store unit rewrite every waiting load from a
       reinserted store's old position, without saying whether a load at the
       west pins in the same cycle counts. A load in an earlier lane that
       predicted a younger store of its group would keep a position that
       enters the block's queue in the next cycle, and could drain with it.
       Found while the drop's bench was written.
     - minor
     - Loads at the west pins in the store's cycle count as waiting, in any
       lane, and follow the store to its new position.
     - the drop bench's load-store unit rewrites such loads, and
       ``sqr_same_group`` and ``sqr_random`` check every reinserted load
       index against it
     - fixed in the interface

Findings of the review of the liveness fix
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L-1
     - W (r1, old tag 40) and Z (r1) are reinserted in one group with W in
       lane 0, and Z takes tag 40, which rename pushed while nothing named
       it. W's pair (r1, 40 to 50) is sent in the cycle in which Z's
       consumer C arrives naming (r1, 40), and an issue queue that applies a
       pair to the lanes of its own cycle rewrites C to W's tag. The same
       holds one cycle apart with W in lane 3 and Z in the next group.
     - serious
     - The block compares each old tag with the new tags of every other lane
       of the group, not only the earlier ones, and the interface states
       that a pair rewrites only the sources that wait at the start of its
       cycle.
     - bench ``liveness`` cases with the writer and the taker in one group
     - fixed in the RTL and the interface
   * - L-2
     - A hold ended on any value of ``reinsert_new_tag``, also on a lane
       without ``reinsert_valid`` (the output registers keep their last
       value) or without a destination, so rename could hand a held tag to
       a writer of the same register while the real pair was still to come.
     - moderate
     - A hold ends only on a lane with ``reinsert_valid`` and
       ``reinsert_dest_valid`` high. The new tag of a lane without a
       destination is 0.
     - bench rename model, which ends holds by that rule
     - fixed in the interface
   * - L-3
     - A lent tag whose writer is still executing (a divide) and which
       nothing reads could be pushed as "named by nothing", and the late
       write would land in the tag's new owner.
     - moderate
     - A held tag may be pushed only when free: no uop between rename and
       commit writes it, and no map entry, saved map, source or store entry
       names it.
     - bench rename model, which pushes only tags that no live uop names or
       writes
     - fixed in the interface
   * - L-4
     - The port table and the Reinsertion section gave ``reinsert_old_tag``
       as the drained destination in every revision, and a case named a tag
       taken for a lane that the rename stage drops, which cannot occur.
     - minor
     - The port table refers to the Tag liveness section, which gives the
       exception, and the case is replaced by the lanes that the core
       squashes at the pins.
     - none needed
     - fixed in the interface
   * - L-5
     - The interface did not say what a core reset does to tags pushed into
       the block's queue or to holds.
     - minor
     - After a core reset every hold has ended, and rename holds every tag
       that it pushed and the block has not sent as a new tag as free again.
     - bench ``resets``, in which rename restarts its pool after each reset
     - fixed in the interface


Findings of the review of the tag reserve
-----------------------------------------

One further fresh review read only the requirements and the changed
specification and interface, after a reserve of four tags in rename was
added, and worked concrete programs through the rules. The reserve was then
withdrawn, because beside rename's push-first duty it holds back nothing
(protocol models document, section Results).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R-1
     - I3 (r2) drains and releases P, and I4 (r2), renamed after it, records
       P as the tag that it frees at retirement. P is pushed while free, and
       I2 takes it in I3's group, so I3's pair is (r2, N3 to N3). When I4
       retires, it frees P, which is I2's live r4, or, if rename follows
       pairs, it never frees N3.
     - serious
     - Rename gives the next younger writer of the register, found by
       ``reinsert_age``, the lane's new tag as the tag that it frees at
       retirement. A writer whose earlier tag was released frees only a tag
       so given, and a killed stored writer never frees its released tag.
     - none in the block, which does not see retirement. The bench's rename
       model frees a tag when nothing names it.
     - fixed in the interface
   * - R-2
     - L2 (r9) misses, A1 to A4 (r10 to r13) drain, L1 (r1) misses, and C1
       to C14 drain, their released tags lent to younger writers. Epoch 0's
       pass takes 4 tags for A1 to A4, which drain again, and 14 for C1 to
       C14, whose pairs free nothing. When epoch 1 returns, the queue and
       rename hold 3 tags, A1's group needs 4, and every uop that could free
       a tag is younger than A1.
     - serious
     - In ``slb_liveness`` and ``slb_sqr_liveness`` a group sends its
       oldest lanes that the queue's tags, the credits and the positions
       cover, and the rest follow (specification, section Tag liveness,
       Groups that leave in parts; interface, the section of the same
       name). The load of the returning epoch frees a tag when it retires,
       so no rule that keeps a tag for the oldest group is needed. No fixed
       reserve, in rename or in the block, serves.
     - bench cases ``lanes.tags_waiting_writer`` (this program) and
       ``short_start.waiting_uop`` in run ``test=liveness``, which stop on
       their watchdogs without the change and pass with it (A1 to A4 at the
       west pins 5 to 9 cycles after the return); message model run
       ``messages_leading_lanes`` (groups of two), which passes, and replay
       ``messages_short_pass`` without the rule, which deadlocks
     - fixed in ``slb_liveness`` and ``slb_sqr_liveness``; open in ``slb``
       and ``slb_sqr``
   * - R-3
     - A uop renamed in the cycle before a pair and still in a dispatch stage
       at the start of the pair's cycle reads the released tag, is not in
       the issue queue, and is not rewritten. Its poison has been cleared,
       so it waits on a tag that nothing writes.
     - serious
     - A pair rewrites every uop that read the map before its cycle and has
       not issued, in the issue queue and in the stages before it, and a
       map read in the pair's cycle sees the new tag.
     - bench rename model, which places a renamed uop in the issue queue in
       its own cycle
     - fixed in the interface
   * - R-4
     - The case of a held tag still in the queue when its writer is
       reinserted said that the hold ends when the tag is taken, against the
       definition, by which it ends with the pair.
     - minor
     - The case says that the hold ended with the pair.
     - none needed
     - fixed in the interface
   * - R-5
     - The cost of the record was given as 2,677 cells over 67,853, which
       are counts before mapping, while the rest of the specification counts
       mapped cells (51,527 for the base).
     - minor
     - The cost is given in mapped cells, 2,833 over 51,527 (5.5%, run
       l02).
     - none needed
     - fixed in the specification


Findings of the review of the previous-tag rule
-----------------------------------------------

A further fresh review read only the requirements and the specification and
interface with the previous-tag rule (rename keeps a writer's previous tag
until the writer has completed), and worked concrete programs through them.
It found the claim sound for a pass that starts with at least as many tags
as its largest group has destinations, in cases with lent tags, chains of
writers of one register, held tags taken by an earlier lane or group, a
mispredict in mid-pass, a reinserted load that misses again, and the
reinsertion credits.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P-1
     - W (r1) reads misses of epochs 1 and 2, X1 to X15 (r2 to r16) read
       the miss of epoch 1. Epoch 1's pass takes all 16 tags. W waits on
       epoch 2 and drains again, and the X complete but cannot retire
       behind it, so a rename that frees at retirement frees nothing. W's
       released tag is named by the map. When epoch 2 returns, W's group
       needs a tag and the queue holds none. One waiting uop is enough, not
       several writers that drain again, as the specification said.
     - serious
     - The specification's R-2 text states that every writer reinserted
       after a uop that still waits when the pass ends keeps its tag.
       Groups that leave in parts (R-2) let W leave with one tag.
     - bench case ``short_start.waiting_uop`` in run ``test=liveness``,
       which stops on its watchdog without groups that leave in parts (the
       queue at 2 tags and a group of 4 destinations at the head) and
       passes with them (the pass ends 42 cycles after the return); the
       message model runs of R-2
     - fixed in ``slb_liveness`` and ``slb_sqr_liveness``
   * - P-2
     - The pass of P-1 with W, three stores, V1 to V4 (reading r1) and X1
       to X9 leaves 2 tags. The next pass's first group [W S1 S2 S3] needs
       one, but its second group [V1 to V4] needs four, and each group
       gives back only what it took, so the pass stops there. Being short
       for the first group is not the condition.
     - serious
     - R-2 is stated as a pass whose starting level is below the
       destinations of some group. Groups that leave in parts (R-2) act at
       every group: each lane past the queue's tags leaves with the tag
       that the retirement of a lane before it frees.
     - none; the message model cannot reach the case at its sizes, and no
       bench case has the short group second
     - fixed in the RTL of ``slb_liveness`` and ``slb_sqr_liveness``, not
       tested
   * - P-3
     - The cost was given as one tag for each stored writer, the cost of
       the first option. A writer whose earlier writer of the register
       drained keeps no tag until its pass, so a store that rotates 1,024
       writers over the registers keeps 31.
     - minor
     - The cost is given as at most one tag for each writer that has not
       completed, and none for a writer whose earlier writer drained.
     - none needed
     - fixed in the specification
   * - P-4
     - A writer renamed after a drained writer of the same register has
       the released tag as the tag that its register held before it. Kept
       until the writer completes, it could not be lent, and freed then, it
       could already belong to a writer of another register.
     - minor
     - The previous tag is the tag that the writer frees at retirement,
       for such a writer the tag that rename records from the drained
       writer's lane, and none before. A later record replaces an earlier
       one, and released tags are not governed by the rule.
     - none needed
     - fixed in the interface
   * - P-5
     - The specification's open limitations said that the directed case
       still stops on the fixed revisions, while the section Tag liveness
       gives the rule as the answer to that case.
     - minor
     - The case is run again on both revisions with the rule, and the
       text follows its outcome.
     - run ``test=liveness`` of both revisions, which passes
     - fixed in the specification
   * - P-6
     - At ``core_reset`` the writers in the store are lost, so a previous
       tag kept until their reinserted uops complete would be kept for
       ever.
     - minor
     - Rename takes every writer that was in the store at ``core_reset``
       as killed and keeps no previous tag for it.
     - none in the block, which does not see rename's tags
     - fixed in the interface


Findings of the review of groups that leave in parts
----------------------------------------------------

A further fresh review read only the requirements and the specification and
interface with groups that leave in parts when short of tags (R-2), and
worked concrete cases through them by hand. It found the design sound for
mispredicts that kill held lanes, a new pass that meets a group partly sent,
the record of taken tags once its compare is masked, the drop's table writes
and recycled positions, the reinsertion credits, and the order and packing of
the lanes on the bus, apart from the rows below. Rows L-1 and L-2 break the
argument by which the oldest held lane always gets a tag: when the pass
starts with an empty queue, that tag comes from the retirement of the load
whose miss the lane waited on.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L-1
     - M (r10) misses on epoch 1, L (r11) and a younger L2 on epoch 2. W
       (r12 = r10 + r11) and A1 to A16 (reading r10) drain. Epoch 1's pass
       gives W a tag and holds A16 for one. W waits on epoch 2. L's data
       returns while L2 keeps epoch 2 outstanding, L retires, and the tag
       that it frees goes to A16. W drains again, and when epoch 2 returns
       the next pass starts with W at the head, an empty queue, and every
       uop that could free a tag younger than W. The specification's claim
       that the load retires only after its epoch returns was stated
       nowhere in the interface.
     - serious
     - A duty of the core: a load that missed on epoch ``e`` retires, and
       has its previous tag freed, only after ``e``'s return is at the east
       pins (interface, Groups short of tags). The specification's argument
       cites it.
     - none; the bench's core keeps the duty, but no case has two misses on
       one epoch, and the message model does not reach the case at a size
       that fits its limit, since the wait also needs the old tags of the
       first pass lent to younger writers (protocol models document,
       decision 28)
     - duty stated in the interface, not tested
   * - L-2
     - As L-1 with L alone on epoch 2, which returns while the pass still
       holds A16. W's source was marked poisoned at an earlier lookup, and
       the interface lets the mark stand, so W waits for ``drain_ready``
       instead of issuing. L retires, A16 takes its tag, and W drains after
       the pass, which starts a pass of its own with an empty queue. In a
       second form, a uop older than L is marked on a new miss during the
       pass and keeps its mark after that miss returns, so neither L nor any
       lane before the held one can retire.
     - serious
     - A duty of the issue queue: while ``drain_ready`` is low, a waiting
       uop looks its marked sources up again and drops the marks once they
       all read clear. A late drain can then come only in the last cycles
       of a pass, after its last take.
     - none directed; the bench's core keeps the duty in every case but
       ``recovery.pass_start_late_drain``, which needs a core that keeps
       its mark, and the message model reads the poison array at every
       step, so it keeps the duty by construction
     - duty stated in the interface, not tested on its own
   * - L-3
     - After a reset, W leaves pass 1 with tag 40 from slot 0 and drains
       again, and pass 2 starts with one tag, in slot 15. W leaves with it,
       and Y, held in W's group, reads the stale slot 0, which holds 40,
       W's old tag. A compare with every other lane of the group gives W
       the pair 55 to 55, and the map keeps r12 at 40, which nothing will
       write. The interface's Tag liveness text asked for the same wrong
       pair, while its case of a tag still in the queue gave the right one.
     - serious
     - The old-tag compare is masked by the lanes that leave, and a lane's
       old tag becomes its new tag only for a tag taken in an earlier cycle
       of the pass or by another lane at the west pins in the same cycle.
       Tag liveness and its cases say so.
     - bench case ``lanes.stale_slot`` in run ``test=liveness``, which
       fails on the RTL with an unmasked compare
     - fixed in the RTL and the interface
   * - L-4
     - W drains again after pass 1 and is reinserted in pass 2, so a lane
       of a later cycle can be older than a lane of an earlier cycle,
       against the new ordering rule of ``reinsert_valid``.
     - minor
     - The rule is stated within one pass.
     - none needed
     - fixed in the interface
   * - L-5
     - The specification counts the positions for all of a group's held
       stores as a whole, while the interface named only tags and credits
       and its store-queue fields still said that a group leaves as a whole.
       With one tag, one position and a group of store, writer, store,
       writer, the specification sends nothing and the interface lanes 0
       and 1.
     - minor
     - The interface's subsection adds the position condition, with that
       case, and the store-queue fields refer to it.
     - none needed
     - fixed in the interface
   * - L-6
     - Only the lane mask and the counts of uops and destinations were
       rewritten after a part leaves. A lane 3 that keeps rank 3 after lanes
       0 to 2 leave reads head + 3 while the pop takes the head, and a held
       store that keeps store rank 1 takes the position that the pop gives
       to no one. An unchanged store count can pop the group's first count
       again.
     - minor
     - Destination and store ranks are counted over the lanes still held,
       and the store count is written with the other counts.
     - bench cases ``lanes.held_ranks`` and, in the drop,
       ``lanes.held_ranks_positions``, in run ``test=liveness``; the first
       fails on the RTL with ranks from the group's original lanes
     - fixed in the RTL
   * - L-7
     - With the last group's lanes 0 to 2 at the pins in cycle t and lane 3
       in t + 5, "a pass ends when its last group is at the west pins" lets
       one reader raise ``drain_ready`` at t + 1.
     - minor
     - A pass ends when its last lane is at the west pins.
     - none needed
     - fixed in the interface and the specification


Findings on reinsertion credits
-------------------------------

A program worked from the interface's rules for reinsertion credits showed
that a pass can also wait for ever on credits once every epoch has returned,
in release 1.0 and with groups that leave in parts when short of tags only.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C-1
     - Y and P read misses of epochs 1 and 2, W reads epochs 1 and 3, and C1
       to C13 read P's register and W's. Epoch 1's pass reinserts all 16,
       which take every credit. Epoch 3 returns and W issues. Y and P drain
       again, then Z1 and Z2, younger, while W still executes, so C1 to C13
       can no longer drain and hold 13 credits while they wait for P. When
       epoch 2 returns, the group [Y, P, Z1, Z2] needs four credits with
       three free, and ``reinsert_valid`` stays 0.
     - serious
     - A lane needs one credit, counted with the lanes before it, as tags
       and positions are, so Y, P and Z1 leave, P completes, C1 to C13
       issue, and Z2 follows. A uop that waits for ever on a stored uop
       holds a credit only through a source that a pass rewrote, and that
       stored uop freed its own credit when it drained again
       (specification, section Tag liveness, Groups that leave in parts).
     - bench case ``lanes.credits_redrained`` in run ``test=liveness``,
       which stops on its watchdog on the RTL without the change and on the
       RTL that counts credits for the whole group, and passes with it (Y,
       P and Z1 at the west pins 5 cycles after the return, Z2 4 cycles
       later)
     - fixed in ``slb_liveness`` and ``slb_sqr_liveness``; open in ``slb``
       and ``slb_sqr``
