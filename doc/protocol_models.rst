Protocol models
===============

The replay and ordering rules of the slice buffer are checked in two Murphi
models. They were first written from the interface document alongside the RTL,
not ahead of it. They now model the specification and the interface document
as they stand at commit ``c6b2d05``: a drained uop's destination tag can be
handed out again while the uop is in the store, the block drops the slice map
entry of a tag that is handed out again, and the rename stage drops the uops
younger than a registered mispredict. The message model also takes by default
the rules of the interface document's section Tag liveness for design review
B-6 as they stand at commit ``c68d30a`` (decisions 19 to 21 below), and returns
each free-tag credit with its take, as the block's timing gives (decision 23).
The message model (``model/protocol/slb_messages.m``) treats every transfer
at the ports as one atomic step and checks the rules of the interface
document. The pipeline model (``model/protocol/slb_pipeline.m``) steps the
block and the core one ``core_clk`` cycle at a time through the drain and pass
pipelines of the specification. Both are checked exhaustively with Rumur, with
tags, epochs and checkpoint indices as symmetric types.

``make -C model/protocol`` builds and runs both models and the replays of their
counterexamples. Logs, generated C and a summary go to ``$(BUILD)/model``
(``build/model`` by default). A run fails when its verifier does not give the
expected outcome within ``TIME_LIMIT`` (300 s). The runs are not part of CI.

Message model
-------------

The block holds the poison array with its kind bits and setters, the store as
a ring of entries in program order, the slice map and per-epoch masks, the pass
pointer and end, the pass map, the kill filter, the free-tag queue, the
reinsertion credits and the checkpoint rows with valid bits. Around it, the
model has the core's units with the duties that the interface document gives
them:

- rename renames a fixed program in order, sends each allocation on
  ``allocate_``, pushes free tags against its credits, rewrites its maps on the
  register and the old and new tags of each reinserted uop, and frees a tag
  when the next writer of its register retires or when its uop is squashed;
- rename takes a drained uop's destination tag as released. It hands the tag
  out again, or pushes it into the block's queue, once none of its maps, saved
  maps or waiting sources names it. It does not hand the tag to a writer of a
  register for which a pair naming the tag is still to come. That hold lifts
  when the pair is seen, when the tag comes back as a new tag on the
  reinsertion bus, or when the stored uop is squashed;
- the issue queue drains in program order, only uops with a poisoned source
  whose other source is ready, holds reinserted uops in reserved entries,
  rewrites waiting sources by register and old tag, and returns a credit when
  a reserved entry frees;
- the load unit lets a load hit or miss into any epoch, and returns outstanding
  epochs in any order;
- the branch unit resolves a branch when it issues, and in the DR-8 case may
  also report a mispredict of a branch that is still in the store.

The block drops every slice map entry that names a tag handed out on
``allocate_`` or taken from its own queue. It records each tag that it takes
from its queue during a pass, and a reinserted uop whose old tag is in that
record carries its new tag as its old tag too, so that its pair rewrites
nothing. The credit of a tag taken from the queue is back at rename in the
step of the take (decision 23). Each handler asserts what its state expects,
so a message that arrives in the wrong state is an error (a drain with
``drain_ready`` low, a return of an epoch that is not outstanding, a push
without a credit, a credit beyond the limit).

============================== =====
Size                           Value
============================== =====
program                        4 to 6 uops, one fixed program per case
                               (7 in the replay ``messages_latest_release``)
architectural registers        2
physical tags                  7 (5 in case (d), 6 in cases B-6 and
                               B-6 waiting, 7 in case B-6 of the run
                               ``messages_seven_tags``, 9 in the replay
                               ``messages_latest_release``)
epochs                         2
store entries                  3
checkpoint indices             1
free-tag queue                 2 (1 in the B-6 cases)
reinsertion credits            2
issue-queue entries            3, besides the reserved ones
============================== =====

The model leaves out time and lanes. A drain, a reinsertion and a lookup each
take one uop at a time, and a lookup is made when the uop drains, so no drain
carries a stale lookup. The release bus, the register ring, resets and the
store-queue fields are not modelled. Squashed uops are not fetched again, and
the uops that rename has not yet reached stand for the correct path. The block
clears a pushed tag's poison when it takes the tag, not one cycle after the
push. No uop reads a pushed tag in between, because nothing names it. Without
lanes, the comparison of a lane's old tag with the tags that earlier lanes of
its group take (decision 21) is not checked.

Pipeline model
--------------

One rule firing is one cycle. Its parameters are the core's choices for the
cycle (how many uops drain, which load or branch issues and how it resolves,
which epoch returns, and whether rename and the issue queue's credit return
hold), and its body computes every register at the closing edge.

========= ================================================================
Cycle     Pass pipeline, from a return at the east pins in cycle 0
========= ================================================================
0         return registered
1         epoch clear, pass start and the first bank read, unless a drained
          group's bank write takes the banks in this cycle
2         macro output, moved into the bank data registers
3         rotator and kill filter
4         producer rewrite from the pass map and the earlier lanes, new tags
          from the free-tag queue, credits, pass map update, kill filter
5         output registers at the west pins, where the core applies the pairs
========= ================================================================

A drained group is at the north pins in cycle 0, where its destinations are
poisoned, and is written in cycle 1 with its producer test, slice map and mask
update and its branch's checkpoint row. A mispredict is registered at the end
of its cycle, the row is read in the next cycle and held, and the restore
applies at the end of the cycle after. A group that lacks tags or credits holds
in the rename stage, the rotator and bank data registers hold behind it, and
the macro output goes to a one-group skid buffer. Reads stop while the skid
buffer is full. A tag taken in cycle n can be replaced by a tag taken in cycle
n + 4, and a reinsertion credit returned at the pins can be used in the next
cycle, as the specification sizes them.

A drained tag is released to rename at the west pins in the second cycle after
the drain, and rename may hand it out again from that cycle on. An allocation on
``allocate_`` is registered, and in the next cycle the block drops the slice map
entry that names the tag. A tag taken from the free-tag queue drops its entry in
the cycle of the take. Neither drop applies to a register that a drain writes in
the same cycle. In the cycle after a mispredict, a group held in the rename
stage loses its lanes younger than the branch and holds for that cycle, as the
rename stage does in the RTL. Groups read later pass the kill filter at the
rotator.

============================== =====
Size                           Value
============================== =====
lanes                          2
store rows                     4 (8 entries)
program                        4 uops, 5 in the B-5 case, 8 in the skid
                               buffer case
architectural registers        2
physical tags                  8
epochs                         2
checkpoint indices and rows    2
free-tag queue                 2
reinsertion credits            2
issue-queue entries            3 (1 in case (c))
============================== =====

The core is eager where its timing does not reach the block. Every ready ALU uop
issues at once, rename renames or pushes a tag whenever it can unless the cycle
holds, and retirement is immediate. One load or branch issues per cycle and one
load misses per cycle, against two on ``miss_``. The banks are taken as one
resource, so any bank write blocks every read of that cycle. Resets, the
ring, the release bus and the store-queue fields are not modelled. The
pipeline model keeps the interface's rule of the free-tag queue as written, so
a released tag is pushed only after its pair, and it has none of decisions 19
to 21, which the interface states for the revisions with the fix.

Properties
----------

Both models check the properties below. Each is an assertion where it can only
fail on a transition and an invariant otherwise.

=================== ==============================================================
Property            Check
=================== ==============================================================
data                Every poisoned source of a reinserted uop names the current tag
                    of its true producer, computed from the program, so it keeps
                    its tag when the producer is not in the store. The same holds
                    for every source at issue and for every drained operand.
order               Drains come in program order, the store stays in program
                    order, and reinserted uops leave a pass in program order.
no loss, no copy    Every stored uop is in exactly one place of the block, and a
                    reinserted uop was in the store.
tags                A tag that rename frees or hands out again is named by no map,
                    checkpoint, waiting source, store source or pending pass-map
                    entry. A stored uop's destination is left out, because its
                    drain released it. No reinserted pair names a tag that another
                    writer of the same register owns, and no pair rewrites a
                    waiting source, a map entry or a checkpoint entry whose
                    producer is another uop (message model). Credits of both
                    kinds are conserved.
deadlock freedom    From every reachable state, a state in which every uop of the
                    program has retired or been squashed can be reached, so a
                    slice always reinserts when returns, tags and credits come.
                    The load unit may return an outstanding epoch at any time, so
                    the check assumes that every miss returns.
restore rule        A restore clears no bit that a miss or an older uop set, and
                    sets none. A restore is taken only for a branch that is still
                    in the store. No uop younger than a mispredicted branch is at
                    the west pins from the second cycle after the mispredict.
slice map           With no pass running, a valid slice map entry names the youngest
                    stored writer of its register, and a mask bit is set only for
                    an epoch of a stored writer. The entry is valid while the
                    youngest stored writer still owns its tag.
waiting             With no pass running or due, every stored uop's epoch is
                    outstanding, and its destination, unless handed out again, is
                    poisoned with that epoch.
latency             The first group of a return that finds the pipeline idle is
                    at the west pins in cycle 5, or in cycle 6 when a group drained
                    in the cycle of the return (pipeline model).
=================== ==============================================================

Cases
-----

Each case is a program of uops on registers R0 and R1 (L a load, A an ALU uop,
B a branch, S a uop without a destination), run through every timing that the
model allows. Every model has a cover for the event of each case, and a run
fails if a cover is never hit.

============ ==================================================== =========
Case         Program and setting                                  Model
============ ==================================================== =========
\(a)         L1 R0; A2 R1 = R0; L3 R1; B4 on R1                   both
\(b)         L1 R0; B2 on R0; A3 R1 = R0; A4 R0 = R1              message
\(b), DR-7   L1 R0; A2 R1 = R0; B3 on R0; A4 R0 = R1              pipeline
\(c)         L1 R0; L2 R1; A3 R0 = R0, R1; A4 R1 = R0;            message
             A5 R0 = R0; one issue-queue entry, one store entry
\(c)         L1 R0; A2 R1 = R0; A3 R0 = R1; A4 R1 = R0;           pipeline
             one issue-queue entry
\(d)         L1 R0; L2 R1; A3 R0 = R0; A4 R1 = R0, R1;            message
             A5 R0 = R1; five tags
\(d), DR-3   L1 R0; L2 R1; A3 R0 = R0, R1; A4 R1 = R0             pipeline
DR-3         L1 R0; L2 R1; A3 R0 = R0; A4 R1 = R0, R1             message
DR-5, DR-6   L1 R0; A2 R1 = R0; A3 R0 = R1; A4 R1 = R1            pipeline
DR-7         L1 R0; A2 R1 = R0; B3 without source; A4 R0 = R0     message
DR-7         L1 R0; B2 on R0; B3 without source; A4 R1 = R0,      pipeline
             B2 draining as B3 mispredicts
DR-8         L1 R0; L2 R1; A3 R0 = R0, R1; B4 on R0; A5 R1 = R0;  message
             the branch unit may report a stored branch
DR-8         the same without A5                                  pipeline
DR-9         L1 R0; A2 R1 = R0; A3 R0 = R0; A4 R0 = R1;           message
             two store entries
DR-9         L1 R0; A2 R1 = R0; A3 R0 = R1; B4 on R1              pipeline
skid buffer  L1 R0; S2 to S8 on R0                                pipeline
B-5, M-5     L1 R0; A2 R0 = R0; L3 R0; A4 R0 = R1; A5 R1 = R0     both
B-5, two     L1 R0; A2 R0 = R0; L3 R0; A4 R1 = R0; L5 R1;         message
releases     A6 R0 = R0; A7 R1 = R0 (replay only)
B-6          L1 R0; A2 R1 = R0; A3 R0 = R1; L4 R1; L5 R0; L6 R1;  message
             six tags (seven in ``messages_seven_tags``), a
             free-tag queue of one
B-6 taken    L1 R0; A2 R1 = R0; A3 R0 = R1; A4 R0 = R0;           message
             A5 R0 = R1; a free-tag queue of one
B-6 waiting  as B-6, with A5 R0 = R0 in place of L5               message
============ ==================================================== =========

DR-3 (a), a group drained ahead of an older uop, cannot arise because the issue
queue drains in program order, and the block asserts it in every case.

Results
-------

The runs below model commit ``c6b2d05`` with decisions 19 to 21 and 23 in the
message model. They were made with ``make -C model/protocol THREADS=4`` on 4
threads (the replays on one) with Rumur v2025.02.02. The whole make took
10 min 42 s, of which the runs took 258 s and the compilation of the generated
C the rest. The earlier states are those of the runs with the free-tag credit
in a step of its own, before decision 23.

=========================== ======== ======== ===== ======== ==============================
Run                         Verdict  States   Time  Earlier  Constants changed
                                                    states
=========================== ======== ======== ===== ======== ==============================
messages                    pass     405,032  33 s  715,575  none
messages_seven_tags         pass     657,594  62 s           case B-6 with seven tags,
                                                             without covers
pipeline                    pass     61,774   93 s  61,774   none
messages_no_reserve         replayed 793      0 s   801      rename pushes no tag ahead of
                                                             its allocations, case (d)
messages_same_register      replayed 150      0 s   150      a released tag may go to a
                                                             writer of its own register,
                                                             case B-5
messages_latest_release     replayed 4,976    35 s  5,234    rename remembers only the
                                                             latest release of a tag,
                                                             7 uops, 9 tags
messages_tag_wait           replayed 83,062   19 s  83,062   rename pushes a released tag
                                                             only after its pair, and the
                                                             credit returns in a step of
                                                             its own, case B-6
messages_taken_pair         replayed 9,344    1 s   16,349   the block sends the old tag as
                                                             drained, case B-6 taken
messages_waiting_consumer   replayed 32,590   7 s   32,590   the credit returns in a step
                                                             of its own, case B-6 waiting
pipeline_rotator_kill       replayed 2,685    7 s   2,685    kill filter at the rotator
                                                             only, case (b)
pipeline_read_end           replayed 332      1 s   332      pass ends at its last read,
                                                             case (c)
pipeline_read_first         replayed 121      0 s   121      the pass's read wins over the
                                                             bank write, DR-5
=========================== ======== ======== ===== ======== ==============================

The message run covers cases 1 to 12 and fired 1,521,159 rules. Its earlier
states are those of cases 1 to 11, since case B-6 waiting deadlocked with the
credit in a step of its own. Of its states, cases 1 to 9 give 155,508, case
B-6 gives 126,755, case B-6 taken 45,421 and case B-6 waiting 77,348 (hand runs
of those cases alone). With the decisions below, neither model finds a fault,
and every cover is hit. Cases (c) and (d) do not deadlock. A pass waits for
credits while reinserted uops that still wait on another epoch hold them, and
goes on when that epoch returns.

Each replay leaves out one rule and must fail with the property named below.
``messages_taken_pair`` keeps decisions 19 and 20 and leaves out 21.
``messages_waiting_consumer`` leaves out only decision 23. The replay
``messages_tag_wait`` leaves out decision 23 as well as decision 19, because
with the credit returned at its take case B-6 passes without decision 19 (hand
runs below). Rumur checks the liveness property only when every cover is hit,
so ``messages_seven_tags``, which runs case B-6 alone, goes without covers.
With the credit in a step of its own that run fails the liveness property
(1,278,661 states, 133 s).

The B-6 cases were also run by hand at slightly larger sizes and with the
rules changed, one case at a time, outside ``make`` and without covers. The
credit is either returned at its take (decision 23), returned in a step of its
own, or returned in a step of its own while the reinserted uop that took the
tag may not retire until that credit is back (window).

====================================== ======== ======== ========= ===== ========
Case and size                          Credit   Verdict  States    Time  Failure
====================================== ======== ======== ========= ===== ========
B-6, a free-tag queue of two           take     pass     6,277     0 s
B-6 taken, eight tags                  take     pass     83,242    7 s
B-6 taken, six uops, eight tags        take     pass     391,297   36 s
B-6 waiting, seven tags                take     pass     389,007   33 s
B-6 without decision 19                take     pass     124,507   10 s
B-6, seven tags, without decision 19   take     pass     581,216   54 s
B-6, a free-tag queue of two           own step pass     34,843    3 s
B-6 taken, eight tags                  own step pass     117,535   12 s
B-6 taken, six uops, eight tags        own step pass     595,446   72 s
B-6 waiting, seven tags                own step fail     192,422   10 s  deadlock
cases 1 to 9                           window   pass     297,694   24 s
B-6                                    window   pass     158,408   13 s
B-6 taken                              window   pass     57,457    5 s
B-6 waiting                            window   pass     96,834    8 s
B-6 without decision 19                window   pass     155,064   14 s
B-6, seven tags                        window   fail     820,202   84 s  deadlock
B-6 waiting, seven tags                window   fail     543,465   49 s  deadlock
====================================== ======== ======== ========= ===== ========

The six uops of the B-6 taken runs are those of the case with A4 R1 = R0
inserted after A3, so that a consumer of A3 waits in the issue queue. The runs
with the credit in its own step were made before decision 23, on the same
model. The two window runs that fail wait as case B-6
does at seven tags, with A2 at the head of a second pass and its released tag
named by A3, which waits in the issue queue. The tag that rename hands out
while the credit is on its way is the one that L1's retirement frees. In both
traces A2 is reinserted in the pass of L4's epoch, and the credit of that take
is still on its way while that pass completes, A2 drains again and L1's epoch
returns. The block returns the credit in the cycle after the take, so neither
trace is one of the block.

The checks of the tags property that decision 21 keeps were each seen to fail
once by hand, with the check of the other writer of the register removed and
the credit in a step of its own. Case B-5 with ``PAIR_BEFORE_REUSE`` false
fails with "pair rewrites no map entry of another producer" (150 states), and
the six uops of case B-6 taken, with L6 R0 as the last one, eight tags and
``TAKEN_TAG_PAIR`` false fail with "pair rewrites no consumer of another
producer" (83,000 states).

The interface kept a reserve of four tags for the block for a time, and the
message model kept it as one tag, a reinsertion being one uop. Under
decisions 1 and 19 rename hands out a tag only when it holds no credit, so it
counts a full queue, and a reserve no larger than the queue holds back
nothing. An invariant that the reserve allowed every hand-out that decision 1
allows held in all 715,575 states of cases 1 to 11 with the credit in a step
of its own, and ``messages_waiting_consumer`` deadlocked with it in the same
32,590 states. The interface has withdrawn the reserve, and the model no
longer has it.

The pipeline run takes 93 of the 300 s that a run is allowed. It took 191 s
while the runs kept Rumur's scalarset schedules, which only serve the traces
of a failing run and take most of the time at seven tags or more. The runs
that must pass now go without them. Its state grew with the release and reuse
bookkeeping and the B-5 case, so a further case or a third epoch would need the
model to be cut down first. The replay
``pipeline_read_end`` now fails where rename hands the stale tag out again
(property tags, "reused tag is named by nothing") rather than where it frees
it, because the pair no longer frees the old tag.

Both models were also run by hand with the slice map drop removed, outside
``make``. The only error of either run is the cover of the drop, which is
never hit (messages 305,117 states in 30 s, pipeline 61,774 states in 111 s).
The producer test compares the tag only for the source's own register, and
rename gives a released tag to no writer of that register while its pair is
to come, so within the models the drop changes no outcome. The models keep it,
as the RTL does.

Counterexamples
---------------

Tag starvation (case (d), property deadlock freedom)
   Rename has five tags, two of them mapped to R0 and R1, and holds both
   free-tag credits. It hands tags to L1, L2 and A3 without pushing any tag
   into the block's queue. L2 hits, L1 misses and A3 drains. L1's epoch
   returns and the pass starts. L1 and L2 retire, which frees the two original
   tags, and rename hands them to A4 and A5. The pass needs a new tag for A3,
   the queue is empty and rename has none. A4 waits on A3 and A5 on A4, A3
   waits for a tag, and retirement waits behind A3.

   Bench test: the bench's rename model withholds ``free_valid`` while it
   allocates its other tags, the epoch then returns, and the first group with a
   destination must wait with ``reinsert_valid`` low and nothing lost. The test
   then pushes one tag and checks that the group is at the west pins three
   cycles after the push. The rename model asserts the rule in every other test.

Younger uop at the pins (case (b), property restore rule)
   L1 misses in cycle 4, A2 drains in cycle 5, and B3 and A4 drain together in
   cycle 6. The epoch returns in cycle 7. The pass reads A2 and B3 in cycle 8
   and A4 in cycle 9, and A2 and B3 are at the west pins in cycle 12, taking
   both reinsertion credits. A4 waits in the rename stage for a credit. B3
   issues and mispredicts in cycle 14. Its row was invalidated when it was
   reinserted, so the pass path is taken and the kill filter is active from
   cycle 15. A4 has already passed the rotator, so it leaves the rename stage
   in cycle 15 when a credit returns and is at the west pins in cycle 16, the
   second cycle after the mispredict. The interface's recovery rule allows
   younger uops at the pins in the cycle of the mispredict and the cycle after
   it, and no later.

   Bench test: drain a branch and a younger uop in one group, withhold
   ``reinsert_credit`` so that the younger uop waits after the branch is
   reinserted, mispredict the branch, and return the credits in the next
   cycle. No lane younger than the branch may be valid on ``reinsert_`` from
   the second cycle after the mispredict.

Pass ended at its last read (case (c), property tags and data)
   L1 misses in cycle 3 and A2 drains in cycle 5. The epoch returns in cycle 6,
   and A3, which reads A2's tag t7, is renamed. A3's lookup in cycle 7 reads t7
   poisoned. The pass reads A2 in cycle 7 and, having read its last row,
   completes in cycle 8, clears the masks and raises ``drain_ready`` for
   cycle 9. A2 is at the west pins in
   cycle 11 with the pair t7 to t6, and in the same cycle the issue queue
   drains A3 on its earlier lookup, still naming t7. The producer test finds no
   stored writer of R1, so A3 keeps t7, which rename hands out again once it has
   applied the pair.

   Bench test: keep a consumer of a stored uop in the issue queue across the
   return, after a lookup that read its source poisoned, and let the bench's
   issue queue drain it at the first cycle that ``drain_ready`` allows.
   ``drain_ready`` must stay low until the cycle after the pass's last group
   is at the west pins, and the consumer's reinserted source must name the
   producer's new tag.

Pass read ahead of a bank write (DR-5, property no loss)
   L1 misses in cycle 3. In cycle 4, A2 drains and L1's epoch returns. If the
   pass starts in cycle 5 regardless of A2's bank write, its end is the tail
   before A2, so the pass is empty and completes, and A2 stays in the store
   with its epoch returned and its poison cleared. It is never reinserted.
   When the bank write goes first, the pass starts in cycle 6 and A2 is at the
   west pins in cycle 10, six cycles after the return.

   Bench test: return an epoch in the cycle in which a group of its consumers
   drains, and in the cycles before and after. The drained group must be in the
   pass, at the west pins in cycle 6 after the return when it drained in the
   return's cycle and in cycle 5 otherwise.

Tag reused by a writer of the same register (B-5, property tags)
   Rename pushes two tags into the block's queue and hands t4 to L1, t3 to A2
   and t6 to L3. L1 misses and A2 drains, which releases t3. Rename's map now
   names t6 for R0 and nothing names t3, so A4, a writer of R0, takes t3. L1's
   epoch returns and the pass reinserts A2 with the pair R0, t3 to t5. The
   issue queue and rename rewrite every entry of R0 that holds t3, and those
   entries now belong to A4, so A5 would read A2's result. The replay stops at
   the pair. It is the bench's finding B-5, and the interface's rule that keeps
   such a tag from writers of the same register until the pair has been seen
   removes it.

   Bench test: the bench's rename model asserts the rule at every hand-out. The
   block's side is tested by letting rename hand a released tag to a writer of
   another register while its drained uop is in the store, and letting that
   writer drain too. The pass then sends two pairs with the same old tag and
   different registers, and each consumer's reinserted source must name the new
   tag of its own producer.

Tag released twice (B-5, property tags)
   Rename hands t5 to L1, t3 to A2 and t8 to L3. L1 misses and A2 drains, which
   releases t3 for R0. A4, a writer of R1, takes t3, and L5 takes t7, so no
   map names t3 any more. L3 misses in L1's epoch and A4 drains, which releases
   t3 again, now for R1. A rename that remembers only the latest release hands
   t3 to A6, a writer of R0. The epoch returns and the pass reinserts A2 with the
   pair R0, t3 to t6, which rewrites A6's entries. The interface's rule names
   the pair of "the drained uop that released it", and this tag was released by
   two drained uops whose pairs are both still to come.

   Bench test: the same program with the bench's rename model keeping the
   register of each release. t3 must stay away from writers of R0 and R1 until
   both pairs have been at the west pins, and the two pairs must come in
   program order, each with its own register.

Tag wait (B-6, property deadlock freedom)
   Rename pushes t4 into its queue of one and hands t2 to L1, t5 to A2 and t3
   to A3. L1 misses, and A2 and A3 drain, which releases t5 for R1 and t3 for
   R0. The epoch returns and the pass starts. L1 retires and frees t0, which
   L4, a writer of R1, takes because the queue is full. No map names t5 now, so
   L5, a writer of R0, takes it, and then no map names t3 either. The pass
   reinserts A2 with t4. A2 issues and retires, which frees t1, and L6 takes
   t1 while the credit of the take is still on its way back. A3 is at the head
   of the pass and needs a tag. The queue is empty, and rename's only free tag
   is t3, which the interface keeps out of the queue until A3's own pair has
   been seen. L4 to L6 hold their tags and wait to retire behind A3. This is
   the state of random seed 36 at its smallest size, in which every free tag of
   rename was released by a stored writer whose pair is still to come. With
   decision 19, rename pushes t3, A3 takes it as its new tag and the pass
   completes. The replay returns the free-tag credit in a step of its own.
   With the credit returned at its take, rename holds it when A2's retirement
   frees t1 and pushes t1 ahead of L6, and the case passes even without
   decision 19. The model reaches this wait only through the credit's step,
   while the bench reaches it with the block's timing.

   Bench test: the same program with a queue of one, in which the bench's
   rename model hands out the tags in this order. Rename must push t3 once no
   map names it, and A3 must then be at the west pins with ``t3`` as its old and
   new tag.

Taken tag (B-6 taken, property tags)
   Rename pushes t5 and hands t2 to L1, t4 to A2, t3 to A3 and t6 to A4. L1
   misses, and A2, A3 and A4 drain, which releases t4 for R1 and t3 and t6 for
   R0. The epoch returns, and L1 retires and frees t0, which A5, a writer of
   R0, takes. No map names t6 now. The pass reinserts A2 with t5, and with
   decision 19 rename pushes t6 against the credit of that take. A3 takes t6,
   and rename pushes t3, A3's old tag. A4 takes t3, and its old tag t6 now belongs to A3,
   a writer of the same register. The pair R0, t6 to t3 would rewrite A3's
   consumers and map entries. With decision 21 the block sends t3 as A4's old
   tag, and the pair rewrites nothing.

   Bench test: the same order of tags, with a consumer of A3 renamed before
   A4 drains. A4's pair at the west pins must carry its new tag as its old tag,
   and A3's consumer must keep t6.

Consumer waiting on a stored writer (B-6 waiting, property deadlock freedom)
   This replay keeps decisions 19 to 21 and returns the free-tag credit in a
   step of its own. Rename pushes t4 and hands t2 to L1, t5 to A2 and t3 to
   A3. L1 misses, and A2 and A3 drain, which releases t5 for R1 and t3 for R0.
   The epoch returns and the pass starts. L1 retires and frees t0, which L4, a
   writer of R1, takes. A5, a writer of R0 that reads A3, takes t5. Its source
   names t3, and it waits in the issue queue, because ``drain_ready`` is low
   while the pass runs. The pass reinserts A2 with t4. A2 issues and retires,
   and L6 takes the tag t1 that A2's retirement frees, while the credit of
   A2's take is still on its way back. A3 needs a tag, the queue is empty, and
   rename's only released tag, t3, is named by A5's waiting source, so
   decision 19 does not let rename push it. Every other tag belongs to a uop
   that cannot retire before A3. A5 waits for A3, and A3 waits for a tag. The
   same wait is reached in case B-6 with seven tags, through a second epoch,
   when A3 stays in the issue queue on A2's released tag while A2 is
   reinserted and drains again. There too the last hand-out falls before the
   credit of the block's last take is back. With the credit in a step of its
   own, six tags is the least number with which the case fails.

   With decision 23 the credit is back when A2 frees t1, rename pushes t1
   ahead of L6, and A3 takes it. Both cases pass (runs ``messages`` and
   ``messages_seven_tags``).

   Bench test: none. The case rests on the block's credit timing, in which
   ``free_credit`` returns each take's credit in the next cycle.

Decisions for the specification
-------------------------------

The models take these decisions. The specification should state each of them.

1. Rename pushes a free tag whenever it holds a free-tag credit and a tag that
   it may push, before it hands a tag to a new uop. Without this rule the pass can wait for ever
   (tag starvation), with one epoch and no second miss. With it, cases (c)
   and (d) only stall until the other epoch returns, so the open limitation
   of the specification can state this bound.
2. The rename stage drops entries younger than a registered mispredict, as
   the rotator does. Otherwise the interface's recovery window must be one
   cycle longer.
3. A pass completes when its last group has left the west pins. Only then do
   the masks, the pass map and the checkpoint rows clear and ``drain_ready``
   rise. With this rule and rule 4, no drain can carry an epoch that has
   returned, and the late-drain rule of the interface is never used.
4. ``drain_ready`` is low in the cycle after a return, while a pass runs or is
   due, from the cycle after a mispredict for three cycles, and when fewer
   entries than lanes are free.
5. A group accepted in the cycle of a return is written before the pass's
   first read, which moves the pass one cycle later. A group accepted in the
   cycle before is written in the return's cycle and delays nothing, so the
   interface's "or in the cycle before" should be removed. The first group is
   at the west pins in cycle 5, or 6 after a drain in the return's cycle.
6. The restore uses the row as it was read in the cycle after the mispredict,
   even when the branch reaches the rename stage meanwhile and invalidates it.
7. A restore while a pass runs leaves the tail, the slice map and the masks,
   applies the poison rule and sets the kill filter. The pass empties the
   store anyway.
8. The kill filter keeps the oldest mispredicted age until its pass completes,
   and clears at the end of the recovery when no pass runs. A correct-path
   branch renamed after a mispredict can mispredict during that pass.
9. A row write and a restore's row read in the same cycle drop the write and
   invalidate that row index, whichever branch the row held.
10. The restore path is taken only for a branch that is still in the store,
    which has not executed. A core that reports only mispredicts of executed
    branches never takes it, and the models reach it only through a report for
    a stored branch. The specification should say which report of the core
    leads there, or drop the restore path.
11. A tag named only as a store source that names a stored uop may be reused
    once its producer's pair is applied, because the pass rewrites that source
    from the pass map. A squashed uop's tag may be reused at once, although a killed entry
    still names it. The core discards the pair of a squashed uop that reaches
    the west pins and frees its new tag.
12. A slice map entry is valid while any mask bit of its register is set, and
    the masks clear when a pass completes.
13. The issue queue drains a uop only when its source that is not poisoned is
    ready, because the drain carries its value.
14. Within a group, a named source takes the new tag of the youngest earlier
    lane that writes its register, ahead of the pass map.
15. Rename keeps, for each released tag, the register of every drained uop
    whose pair is still to come. Until each of those pairs has been seen, or its
    uop squashed, the tag goes to no writer of any of those registers and is not
    pushed into the block's queue. The interface should state the rule for every
    release of the tag, not only for the drained uop that released it last.
16. A released tag may be handed out again from the cycle in which it is at the
    west pins on ``release_``, which is the second cycle after its drain. The
    slice map entry of an allocated tag is dropped at the end of the cycle after
    the allocation, unless a drain of that cycle writes the register, in which
    case the drain's entry stands.
17. In the cycle after a mispredict, the rename stage drops its lanes younger
    than the branch and holds its group for that cycle. The specification's
    pass pipeline should state this next to the kill filter at the rotator.
18. Until the load-store unit has pushed its whole pool of store-queue
    positions after a core reset, a load drains with kind 0 (drop's model
    below).
19. Rename may push into the block's free-tag queue a released tag whose pair
    has not been seen, once no live or saved map entry, waiting source or
    store entry names it. The interface keeps such a tag out of the queue, so
    the pass can wait for ever with free tags in rename (B-6).
20. Rename still never hands such a tag to a writer of the register of its
    pending pair. That hold on tag T for register a lifts when the pair of a
    and T is seen, or when T is the new tag of a reinserted uop.
21. The block records each tag that it takes from its queue during a pass, and
    clears the record when a pass starts. A reinserted uop with a destination
    whose old tag is in the record, including a tag that an earlier lane of
    its group takes, is sent with ``reinsert_old_tag`` equal to
    ``reinsert_new_tag``. The tag was pushed while nothing named it, so the
    stored uop's value has no reader outside the store, and its pair would
    otherwise rewrite the consumers of the tag's new owner (B-5).
22. Decisions 19 to 21 alone do not remove every wait on tags. A consumer of
    a stored writer that is renamed during the pass waits in the issue queue
    and names the writer's released tag, so that tag cannot be pushed. When
    rename then hands a tag that a reinserted uop freed at its retirement to a
    new uop before the credit of that uop's take is back, the pass waits for
    ever (replay ``messages_waiting_consumer``). Decision 23 closes this wait
    in the modelled cases, B-6 waiting and B-6 at seven tags. Design review
    R-2, in which a group of four needs four tags after an earlier pass has
    spent them, is not modelled, because a reinsertion in the message model is
    one uop and the pipeline model has none of decisions 19 to 21. It stays
    open (specification, section Tag liveness).
23. The block returns the credit of each tag taken from its queue in the next
    cycle, in which the reinserted uop is at the west pins, so the credit is
    back at rename before that uop can reach the issue queue. Rename holds the
    credit when the uop frees a tag at its retirement, and decision 1 pushes
    that tag ahead of its own allocations. The message model returns the
    credit in the step of the take (``CREDIT_AT_TAKE``). Without lanes and
    time it does not check the return of up to four credits in one cycle for
    a group, nor a tag that another uop frees in the cycle between a take and
    its credit and that rename hands out in that cycle.

Store-queue positions (revision slb_sqr)
----------------------------------------

The drop's message model is the message model with ``eco/sqr/protocol.patch``
applied, which adds stores, loads that carry a predicted store-queue position,
and the traffic of positions between the block and the load-store unit. The
base's model is not changed, and ``make sqr-model`` runs the drop's. The base
cases run unchanged in the drop's model and give the same 405,032 states,
because a program without stores starts with the pool already pushed. The drop's cases are numbered after the base's,
and the base's cases that only a replay runs after the drop's.

The block keeps the store-queue kind and index of every stored uop, the
position queue with its credits, and the old-to-new table, which is cleared
when a pass starts. A reinserted store takes the head of the queue, writes the
table entry of its old position with the new one and returns a credit. A
reinserted load with a predicted position takes the table's entry for it when
that entry is valid and keeps its position otherwise. A pass waits at a store
until the queue holds a position.

Around the block, the load-store unit has the duties that the interface
document gives it:

- it gives each store a position at rename, from the positions that it does
  not owe to the pool, and gets the position back when the store commits or
  is squashed;
- it holds a drained store's position until the store is reinserted or
  killed;
- it pushes ``SQ_FREE_DEPTH`` positions after the reset, at any time, and
  then the old position of each reinserted store against the credit that the
  store returned;
- when a store is reinserted, it rewrites its waiting loads and its store map
  from the old position to the new one. The map keeps the entry of a
  committed or squashed store, so a load can be renamed with a stale
  position. In case (i) the map holds an entry left from before the reset;
- a load drains without its predicted position (kind 0) when that position is
  in the block's queue, and until the whole pool has been pushed (decision
  18).

A load's predicted store is the older store that holds the load's position
when the load is renamed. When there is none, or that store has committed by
the time the load drains, it is the older store that holds the position at
the drain, which is the definition of the specification.

============================== =====
Size                           Value
============================== =====
store-queue positions          4
position queue                 2 (``SQ_FREE_DEPTH``)
program                        3 or 4 uops, two stores at most
============================== =====

The other sizes are those of the message model.

The drop's model checks the properties below besides those of the message
model.

=================== ==============================================================
Property            Check
=================== ==============================================================
position owner      No two stores that have not committed hold one position, and
                    none of them holds a position that is in the block's queue or
                    waits to be pushed into it.
position credits    The load-store unit's credits, the credits in flight and the
                    queue add up to ``SQ_FREE_DEPTH``, and so do the queue, the old
                    positions still to be pushed and the part of the pool still to
                    be pushed. A push without a credit, a push into a full queue and
                    a credit beyond ``SQ_FREE_DEPTH`` are errors.
load position       At the west pins, a load's position is the one that its
                    predicted store holds, while that store has not committed,
                    whether the table rewrote it or it was kept. No other older
                    store that has not committed holds it.
deadlock freedom    As for the message model. It now includes passes that wait at a
                    store for a position, before the pool has been pushed and
                    while positions are on their way back.
=================== ==============================================================

In the cases below, T is a store and "L3 R1 from R0" is a load into R1 whose
address is in R0.

===== ======================================================================
Case  Program and setting
===== ======================================================================
\(e)  L1 R0; T2 on R0; L3 R1 from R0, predicting T2; T4 on R1. L3 is
      rewritten through the table, or waits in the queue while T2 is
      reinserted. A later pass waits for a returned position.
\(f)  T1 on R1; L2 R0; T3 on R0; L4 R1 from R0, predicting T1, which can
      commit before L4 drains
\(g)  L1 R0; L2 R1; T3 on R0; L4 R0 from R1, predicting T3. L4 waits in the
      queue while T3 is reinserted, and drains in L2's epoch with T3 outside
      the slice.
\(h)  L1 R0; B2 on R0; T3 on R0; T4 on R0. B2 mispredicts, the kill drops T3
      in the store, and T4 of the correct path takes T3's position.
\(i)  L1 R0; T2 on R0; L3 R1 from R0, predicting through the entry left from
      before the reset
===== ======================================================================

Results
~~~~~~~

The runs were made with ``make sqr-model THREADS=4``, on 4 threads (the
replays on one), with Rumur v2025.02.02. The whole make took 14 min 53 s with
compilation. The last three replays break a rule on purpose. The runs of the
base's replays give the base's outcomes and states.

=========================== ======== ======== ====== ==================================
Run                         Verdict  States   Time   Constants changed
=========================== ======== ======== ====== ==================================
messages, cases 1 to 17     pass     532,774  90 s   none
messages_late_pool          replayed 1,983    1 s    the pool may be pushed after a
                                                     load drains, case (f)
messages_early_position     replayed 56       0 s    the load-store unit frees a
                                                     store's position at the drain,
                                                     case (e)
messages_stale_waiting_load replayed 5,899    2 s    the load-store unit does not
                                                     rewrite its waiting loads, case (g)
=========================== ======== ======== ====== ==================================

The message run fired 2,682,536 rules. The drop's five cases add 127,742
states to the base's 405,032 (hand runs of each part, without covers). With
decision 18 the model finds no fault, every cover is hit, and no pass waits
for ever on positions. The message run takes 90 of the 300 s that a run is
allowed. The replay ``messages_latest_release`` keeps its 4,976 states but
takes 61 s, against 35 s for the base's model, and ``messages_seven_tags``
keeps its 657,594 states in 112 s, against 62 s, because the rename rule also
ranges over the positions. The pipeline model is unchanged, and its run took
97 s.

Pool pushed after a drain (case (f), property load position)
   T1 takes position p2 and T3 takes p0. L4 is renamed with T1's position p2,
   and T1 commits, which gives p2 back to the load-store unit. L2 misses, T3
   and L4 drain, and L4 carries p2, which no store holds. L2 returns. The
   load-store unit, which has not pushed its pool yet, pushes p2 as its first
   pool position. The pass gives p2 to T3 and writes p0 to p2 in the table.
   L4 keeps p2, which now names T3, an older store that it did not predict.
   The interface document sets no time for the pushes of the pool.


Position freed at the drain (case (e), property position owner)
   T2 takes p0 and drains behind L1's miss. A load-store unit that frees p0 at
   the drain may push it as a pool position while T2 still holds it.

Waiting load not rewritten (case (g), property load position)
   T3 takes p2 and L4 is renamed with p2. L1 misses and T3 drains. L2 misses,
   L1 returns, and the pass gives T3 the pool position p3. L4 waits in the
   queue and keeps p2. It drains in L2's epoch before p2 is pushed again, and
   leaves the pass with p2 while T3 holds p3.

Decision 18: until the load-store unit has pushed its whole pool after a core
reset, a load drains with kind 0. A load-store unit that pushes the pool in
the first four cycles after the reset keeps the rule as long as no load drains
in those cycles. The interface document states it as a duty of the load-store
unit (design review, D-5).

The drop's model leaves out the following:

- lanes and groups, so the same-group compare, the order of takes within a
  group and the wait of a group as a whole are not checked;
- time. A pushed position can be taken at once and a credit returns in its own
  step, so a pass can wait for a returned position, which the four-cycle round
  trip with 16 positions rules out. That claim of the specification is not
  checked;
- ``core_reset`` in mid-pass. The model starts after a reset, with nothing
  pushed;
- the restore path for a program with stores. Case (h) reaches the kill
  filter and the squash of reinserted stores only;
- two stores that drain with one position, kind 3 and the position bits, the
  pipeline model's stages, and memory values and forwarding;
- a stale entry of the store map that names a position which an older store
  took before the load was renamed. The model takes that store as the load's
  predicted store. The interface's "otherwise no store older than the load"
  holds only from the load's rename on.
