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
Its rename keeps a writer's previous tag until the writer retires, which meets
the rule that the interface document adds at commit ``cef5816`` (decision 24).
Its groups, which only some runs have, leave in parts when short of tags or
credits, as revisions ``slb_liveness`` and ``slb_sqr_liveness`` do (decisions
26 and 30), and it keeps the two duties of the core that they add (decisions
28 and 29).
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
  register and the old and new tags of each reinserted uop, frees the tag
  that a register held before a writer (the writer's previous tag) when that
  writer retires, and frees a uop's own tag when the uop is squashed;
- rename takes a drained uop's destination tag as released. It hands the tag
  out again, or pushes it into the block's queue, once none of its maps, saved
  maps or waiting sources names it, even while a store entry names it
  (decision 25). It does not hand the tag to a writer of a
  register for which a pair naming the tag is still to come. That hold lifts
  when the pair is seen, when the tag comes back as a new tag on the
  reinsertion bus, or when the stored uop is squashed;
- the issue queue drains in program order, only uops with a poisoned source
  whose other source is ready, holds reinserted uops in reserved entries,
  rewrites waiting sources by register and old tag, and returns a credit when
  a reserved entry frees. It issues a uop only when no source reads
  poisoned, and it reads the poison array afresh at every step, so it keeps
  no mark of an epoch that has returned (decision 29);
- the load unit lets a load hit or miss into any epoch, and returns outstanding
  epochs in any order. A missed load completes when its epoch returns;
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

A retired writer's previous tag is named by nothing, so rename frees it in
the step of the retirement. Retirement is in program order after the uop has
issued, and a drained writer issues only as a reinserted uop, so the model
keeps every previous tag until its writer, or the writer's reinserted uop, has
completed. Six switches change the model for the replays and hand runs:

- with ``PREVIOUS_AT_COMPLETION`` false, rename frees a previous tag at its
  last reference instead, in the first step in which the previous writer has
  retired and nothing names the tag, as release 1.0's interface allows;
- with ``GROUP_DRAINS`` true, the issue queue may also drain two uops in one
  step, which the block stores as one group. The pass reinserts a group only
  when it holds a credit and a tag for each lane that is not killed;
- with ``PUSH_PAST_STORE`` false, rename keeps a released tag out of the
  block's queue while a store entry names it, as the interface document does;
- with ``LEADING_LANES`` false, a group leaves only as a whole, as in
  release 1.0. With it true, the first lane leaves with its own tag and
  credit, and the second lane follows when it finds a tag and a credit
  (decisions 26 and 30);
- with ``SHARED_EPOCH_DATA`` true, a missed load's data can come back while
  another miss keeps its epoch outstanding, which writes its tag but leaves
  the tag poisoned until the return. With ``RETIRE_AFTER_RETURN`` true, the
  default, such a load still retires only after the return, and with it
  false it retires as soon as its data is back (decision 28).

============================== =====
Size                           Value
============================== =====
program                        4 to 6 uops, one fixed program per case
                               (5 in the runs ``messages_five_tags`` and
                               ``messages_previous_tag``, 7 in the replays
                               ``messages_latest_release`` and
                               ``messages_short_pass`` and the run
                               ``messages_leading_lanes``)
architectural registers        2
physical tags                  7 (5 in case (d) and in the runs
                               ``messages_five_tags`` and
                               ``messages_previous_tag``, 6 in cases B-6 and
                               B-6 waiting, 7 in case B-6 of the run
                               ``messages_seven_tags``, 8 in the runs
                               ``messages_short_pass`` and
                               ``messages_leading_lanes``, 9 in the replay
                               ``messages_latest_release``)
epochs                         2
store entries                  3
checkpoint indices             1
free-tag queue                 2 (1 in the B-6 cases)
reinsertion credits            2 (3 in ``messages_short_pass`` and
                               ``messages_leading_lanes``)
issue-queue entries            3, besides the reserved ones
============================== =====

The model leaves out time, and lanes beyond the groups of two of
``GROUP_DRAINS``. Otherwise a drain, a reinsertion and a lookup each take one
uop at a time, and a lookup is made when the uop drains, so no drain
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
B-6, five    L1 R0; A2 R1 = R0; A3 R0 = R1; L4 R1; L5 R0; five    message
             tags, a free-tag queue of one
R-2          L1 R0; A2 R1 = R0; A3 R0 = R0; B4 on R1 and R0;      message
             L5 R0; L6 R1; L7 R0; groups of two, eight tags,
             three reinsertion credits (its two runs only)
shared epoch L1 R0; L2 R1; A3 R0 = R0, R1; A4 R1 = R0;               message
             A5 R1 = R0; L6 R0; the loads always miss, eight
             tags, a free-tag queue of one (hand runs only)
============ ==================================================== =========

DR-3 (a), a group drained ahead of an older uop, cannot arise because the issue
queue drains in program order, and the block asserts it in every case.

Results
-------

The runs below model the message model with decisions 19 to 21, 23, 24, 26
and 28 to 30. They were made with ``make model THREADS=4`` on 4 threads (the
replays on one) with Rumur v2025.02.02. The whole make took 19 min 1 s. The earlier states are
those of the runs with the free-tag credit in a step of its own, before
decision 23. The switches of decisions 24 to 28 and the issue rule of
decision 28 left every earlier run at its states, and the credit of each
lane of decision 30 changed only ``messages_leading_lanes``.

=========================== ======== ========= ===== ======== ==============================
Run                         Verdict  States    Time  Earlier  Constants changed
                                                     states
=========================== ======== ========= ===== ======== ==============================
messages                    pass     405,032   36 s  715,575  none
messages_seven_tags         pass     657,594   69 s           case B-6 with seven tags,
                                                              without covers
messages_five_tags          pass     2,542     0 s            case B-6 with five uops and
                                                              five tags, without covers,
                                                              stuck states are errors
pipeline                    pass     61,774    95 s  61,774   none
messages_no_reserve         replayed 793       0 s   801      rename pushes no tag ahead of
                                                              its allocations, case (d)
messages_same_register      replayed 150       0 s   150      a released tag may go to a
                                                              writer of its own register,
                                                              case B-5
messages_latest_release     replayed 4,976     38 s  5,234    rename remembers only the
                                                              latest release of a tag,
                                                              7 uops, 9 tags
messages_tag_wait           replayed 83,062    21 s  83,062   rename pushes a released tag
                                                              only after its pair, and the
                                                              credit returns in a step of
                                                              its own, case B-6
messages_taken_pair         replayed 9,344     2 s   16,349   the block sends the old tag as
                                                              drained, case B-6 taken
messages_waiting_consumer   replayed 32,590    7 s   32,590   the credit returns in a step
                                                              of its own, case B-6 waiting
messages_previous_tag       replayed 60,458    19 s           rename frees a previous tag at
                                                              its last reference, case B-6
                                                              with five uops and five tags
messages_short_pass         replayed 629,520   133 s          groups of two, the interface's
                                                              rule on store entries, case
                                                              R-2, 7 uops, 8 tags, 3
                                                              credits, no scalarset
                                                              schedules
messages_leading_lanes      pass     1,705,096 226 s          groups short of tags leave in
                                                              parts, otherwise as
                                                              ``messages_short_pass``,
                                                              without covers
pipeline_rotator_kill       replayed 2,685     7 s   2,685    kill filter at the rotator
                                                              only, case (b)
pipeline_read_end           replayed 332       1 s   332      pass ends at its last read,
                                                              case (c)
pipeline_read_first         replayed 121       0 s   121      the pass's read wins over the
                                                              bank write, DR-5
=========================== ======== ========= ===== ======== ==============================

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

``messages_previous_tag`` leaves out decision 24, and ``messages_five_tags``
runs the same case and size with it, with stuck states as errors besides the
invariants and the liveness property. ``messages_short_pass`` leaves out no
rule of the interface document. It replays the open case R-2 (decision 25)
in 137 s, within the limit only because it runs without scalarset schedules,
so its trace names the tags afresh in each step. With them it finds the same
state in 820 s. Its case is cut down so that the run ends within the limit:
B4 resolves as predicted, L1 and L5 always miss, and L6 and L7 always hit.
With the loads free and B4 still predicted the run takes 394 s (2,422,628
states), and with nothing cut it gives no result within 400 s.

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

Decision 24 and the open case R-2 were explored by hand in the same way, on 2
threads without scalarset schedules and with stuck states as errors. A
failing run counts the states explored up to the error, which vary with the
threads. Rename frees previous tags either at retirement or at their last
reference (``PREVIOUS_AT_COMPLETION`` false), and the store rule is
``PUSH_PAST_STORE`` false. The R-2 runs drain in groups of two.

====================================== ============== ======== ========= ===== ========
Case and size                          Rule           Verdict  States    Time  Failure
====================================== ============== ======== ========= ===== ========
B-6                                    last reference fail     549,972   49 s  deadlock
B-6, five tags                         last reference fail     203,839   18 s  deadlock
B-6, four tags                         last reference pass     6,926     1 s
B-6, five uops, five tags              last reference fail     31,048    2 s   deadlock
B-6, five uops, four tags              last reference pass     3,177     1 s
B-6, four uops, five tags              last reference pass     23,292    3 s
B-6, five tags                         retirement     pass     6,276     1 s
B-6 taken                              last reference pass     550,799   89 s
B-6 waiting                            last reference none               300 s no result
B-6 waiting, five tags                 last reference pass     288,253   54 s
B-6                                    store rule     pass     104,341   14 s
B-6 taken                              store rule     pass     31,076    3 s
B-6 waiting                            store rule     pass     63,604    8 s
B-6, seven tags                        store rule     pass     522,561   77 s
R-2, cut as in its replay              store rule     fail     752,423   76 s  deadlock
R-2, cut as in its replay              retirement     pass     1,793,813 316 s
R-2, cut, one uop per drain            store rule     pass     1,693,953 291 s
R-2, nothing cut                       store rule     fail     3,948,486 359 s deadlock
R-2, two branches, eight uops          store rule     fail     5,011,747 797 s deadlock
R-2, two branches, seven uops          store rule     pass     705,771   195 s
====================================== ============== ======== ========= ===== ========

The five and four uops of case B-6 are its first ones. The B-6 runs at
retirement with the store rule show that the interface's rule on store
entries costs nothing in the B-6 cases. The R-2 run at retirement keeps the
model's own push rule. The runs with two branches replace B4 by B4 on R1 and
B5 on R0, with two checkpoint indices, four reinsertion credits and four store
entries, and branches that resolve as predicted. With eight uops (L8 R0 added)
and eight tags they reach the state of the replay. Without L8, at seven tags,
they pass, and so does a program of five uops with a group of two writers
(L1 R0; A2 R1 = R0; A3 R0 = R0; L4 R1; L5 R0) at five to seven tags with the
model's own push rule, since no consumer names the writers' tags.

Decision 26 was explored by hand on 4 threads without scalarset schedules.
Groups either leave in parts (``LEADING_LANES``) or only whole. The R-2
runs have stuck states as errors and no covers. The runs of cases 1 to 12
drain in groups of two and otherwise run as ``messages`` does, with every
cover hit.

====================================== ============== ======== ========== ===== ========
Case and size                          Rule           Verdict  States     Time  Failure
====================================== ============== ======== ========== ===== ========
R-2, cut, the model's own push rule    leading lanes  pass     1,796,203  217 s
R-2, nothing cut, store rule           leading lanes  none     18,390,000 977 s no result
cases 1 to 12, groups of two           leading lanes  pass     407,827    34 s
cases 1 to 12, groups of two           whole          pass     407,706    36 s
P-2 attempt, eight uops, nine tags     whole          fail     11,555,288 731 s deadlock
====================================== ============== ======== ========== ===== ========

The run of R-2 with nothing cut explored about 18.4 million states in
935 s (its table entry is the last count it printed) and found no stuck
state and no broken invariant, but it was stopped
with 13.2 million liveness constraints still to prove, so its liveness
property is not decided. The P-2 attempt runs L1 R0; A2 R1 = R0; A3 R0 =
R0; A4 R1 = R1; B5 on R1 and R0; L6 R0; L7 R1; L8 R0, with L1 and L6
missing, L7 and L8 hitting, B5 predicted, four store entries and four
reinsertion credits. It was meant to leave A2 alone at the head of the next
pass and the group of A3 and A4 short behind it, but its first trace drains
all three alone and then A2 and A3 again as one group, which waits at the
head with one tag, as in R-2. The same case with leading lanes was not run,
since its exploration alone would take longer than the limit, so P-2's
shape, a pass short only at a later group, is not checked by the model.

Decision 28 was explored by hand on one thread without scalarset schedules,
with stuck states as errors, without covers and with ``SHARED_EPOCH_DATA``
true. A missed load either retires only after its epoch's return
(``RETIRE_AFTER_RETURN``, the duty) or as soon as its data is back
(early). The shared-epoch runs use that case with the edits named, and the
R-2 runs are ``messages_leading_lanes`` with the edits named, so with
groups of two and leading lanes. The second run was made on 3 threads. The
same size as the second run, early and with the covers kept, so without the
liveness property, found no stuck state in 2,233,877 states (439 s). The
R-2 runs were stopped, and their states are the last counts that they
printed. The first had explored its states without a stuck state or a
broken invariant and was proving its liveness property. The second still
had 930,215 states in its queue.

============ ===== ======== ========= ===== ======================================
Case         Load  Verdict  States    Time  Edits
============ ===== ======== ========= ===== ======================================
shared epoch early pass     1,496,669 433 s L4 R1 after A3 in place of L6, A6
                                            reading R1, nine tags, three
                                            credits, store rule
shared epoch duty  pass     1,851,246 268 s L4 R1 after A3 in place of L6, nine
                                            tags
shared epoch early pass     2,468,651 620 s three credits, store rule
R-2          early none     3,250,000 900 s L6 may also miss
R-2          early none     2,680,000 706 s L6 may also miss, A4 R1 = R1, R0 in
                                            place of B4, nine tags
============ ===== ======== ========= ===== ======================================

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

The pipeline run takes 127 of the 300 s that a run is allowed on 2 threads,
and 93 s on 4. It took 191 s on 4 threads while the runs kept Rumur's
scalarset schedules, which only serve the traces of a failing run and take
most of the time at seven tags or more. The runs that must pass now go
without them. Its state grew with the release and reuse bookkeeping and the
B-5 case, so a further case or a third epoch would need the model to be cut
down first. The replay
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

Previous tag lent (B-6 with five uops and five tags, property deadlock freedom)
   Rename pushes t4 into its queue of one and hands t3 to L1. Nothing names
   t0, R0's tag before L1, so a rename that frees a previous tag at its last
   reference frees it at once. A2 takes t0, which frees t1, and A3 takes t1.
   L1 misses and L4 takes t2. A2 and A3 drain, which releases t0 for R1 and t1
   for R0, and L5, a writer of R0, takes t0. L4 hits and L5 misses in the
   other epoch, which returns first. Its pass reinserts A2 with t4, and A3 with
   t1, which rename pushes once nothing names it. A2 still waits on L1 and
   drains again after the pass, which releases t4, while A3 waits in the issue
   queue on t4. L1's epoch returns and L1 retires, but its previous tag has
   gone to L5, so it frees nothing. A2 needs a tag, the queue is empty, and
   rename's only released tag, t4, is named by A3's waiting source. L4 and L5
   hold t2 and t0 and wait to retire behind A2. Every epoch has returned and
   every credit is back.

   With decision 24, t0 and t1 stay with L1 and A2 until they retire, L5
   waits for a tag, and L1's retirement frees t0, which rename pushes and A2
   takes (run ``messages_five_tags``).

   Bench test: the bench's rename model asserts at each free of a previous
   tag that the writer, or for a drained writer its reinserted uop, has
   completed.

Pass short of tags (R-2, property deadlock freedom)
   The queue holds two tags, t6 and t2. L1 takes t5, A2 (R1) takes t3 and A3
   (R0) takes t7, both reading L1. L1 misses, B4 reads A2 and A3, and A2 and
   A3 drain as one group, which releases t3 for R1 and t7 for R0. L5, a writer
   of R0, takes t4, and B4 drains. L5 misses in the other epoch, which returns
   first. Its pass reinserts the group, A2 with t6 and A3 with t2, and after
   each take rename holds a credit, but B4's store entry still names t3 and
   t7, so rename may lend them and not push them. L6 (R1) takes t3 and L7
   (R0) takes t7, and both hit. B4 is reinserted on t6 and t2 and waits in the
   issue queue. A2 and A3 still wait on L1 and drain again as a group, which
   releases t6 and t2. L1's epoch returns, its pass starts with the group, and
   L1's retirement frees t0, which rename pushes. The group needs two tags and
   the queue holds one. B4's waiting sources name t6 and t2, A2 and A3 keep
   their previous tags t1 and t5 until they complete, and L5 to L7 wait to
   retire behind the group. It is design review R-2 with a group of two and
   a queue of two.

   With leading lanes (decision 26), A2 takes t0 and leaves alone. It
   completes and retires, which frees its previous tag t1, and A3 takes it.
   Every uop behind the group then retires, and the case passes (run
   ``messages_leading_lanes``).

   Bench test: ``short_start.waiting_uop``, the same state with a group of
   four at a queue of two. W's first two lanes must leave at once and the
   others after tags that retirements free, and the pass must end (it ends
   42 cycles after the return).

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
    R-2 stays open (decision 25).
23. The block returns the credit of each tag taken from its queue in the next
    cycle, in which the reinserted uop is at the west pins, so the credit is
    back at rename before that uop can reach the issue queue. Rename holds the
    credit when the uop frees a tag at its retirement, and decision 1 pushes
    that tag ahead of its own allocations. The message model returns the
    credit in the step of the take (``CREDIT_AT_TAKE``). Without lanes and
    time it does not check the return of up to four credits in one cycle for
    a group, nor a tag that another uop frees in the cycle between a take and
    its credit and that rename hands out in that cycle.
24. Rename frees a writer's previous tag only once the writer has completed,
    and for a drained writer once its reinserted uop has completed. The
    message model frees it at the writer's retirement, so it has kept this
    rule from the start, and with decision 23 the freed tag goes to the
    block's queue ahead of rename's own allocations. A rename that frees the
    tag at its last reference, as release 1.0 allows, lends it while the
    writer waits on the pass, and the writer's completion then frees nothing.
    Case B-6 then waits for ever with every epoch returned at five tags, with
    its first five uops (replay ``messages_previous_tag``) as with all six,
    and passes at that size under the rule (run ``messages_five_tags``). At
    four tags, or with its first four uops, it passes either way. Case B-6
    taken at its seven tags and case B-6 waiting at five tags pass without
    the rule, and case B-6 waiting at six tags gives no result within the
    limit (hand runs above). This is the cause that the specification gives
    for the wait of the bench case ``liveness.stored_writer_tags`` (section
    Previous tags).
25. Design review R-2 is open. With groups of two, a pass that reinserts a
    group whose writers still wait on another epoch lets them drain again,
    and the next pass can start with one tag for the group's two. The
    message model reaches the wait with seven uops and eight tags (replay
    ``messages_short_pass``) under decisions 19 to 24 and the interface's
    rule that keeps a tag out of the queue while a store entry names it. A
    reinsertion of one uop needs one tag, which the retirement of the oldest
    load of the returning epoch frees, so without groups the model cannot
    reach the case, and the same run with one uop per drain passes. Rename in
    the message model pushes a tag that only store entries name, because the
    pass rewrites those sources from its pass map, and the tags and data
    properties hold with it in every run. With that rule the replay's case
    passes (hand runs above), but whether it closes R-2 for groups of four,
    or for consumers that wait in the issue queue, is not checked. Decision
    26 closes the case at the model's sizes.
26. A group whose destinations outnumber the tags in the free-tag queue
    sends its leading lanes that the queue covers, and the rest follow as
    tags arrive (specification, section Tag liveness, Groups that leave in
    parts). The message model sends the first lane of a group with its own
    tag and credit (``LEADING_LANES``, decision 30), and the second lane
    follows with what it finds then. The block's send of several lanes
    in one cycle is a run of steps of the model with nothing between them.
    Case R-2 at the replay's size, under the interface's store rule, passes
    with the rule in 1,705,096 states (run ``messages_leading_lanes``) and
    deadlocks without it (replay ``messages_short_pass``). Leading lanes
    need no rule that keeps a tag for the oldest group: in the trace the
    tag that L1's retirement frees starts A2, and A2's retirement starts
    A3. The model has groups of two. A group of three needs at least one
    more uop and one more tag than case R-2, whose replay with nothing cut
    already takes 359 s to fail, and a case of eight uops and nine tags
    takes 731 s to fail (hand runs above), so groups of three or four do
    not fit the limit. The bench case ``short_start.waiting_uop`` tests
    them. Case R-2 with nothing cut finds no stuck state with the rule, but
    its liveness property is not decided within 977 s, and P-2's shape is
    not reached (hand runs above).
27. Two other fixes were rejected without a model run. A rename that pushes
    a released tag named only by store entries (decision 25) frees the tags
    of the replay but none in the bench's stop of
    ``short_start.waiting_uop``, whose tags are held by loads that have
    completed behind the waiting uop. A block that keeps four tags in its
    queue while an epoch is outstanding misses a reinserted load that misses
    again, because the miss is reported only after the groups behind the
    load have taken the queue's tags, and a reserve in every pass stops the
    next pass's own first group (specification, section Tag liveness).
    Neither was run. The model's loads read no register, so no load drains
    and is reinserted. A case that defeats decision 25's rule with groups of
    two needs two writers behind the group whose released tags were lent
    before the pass, besides the group's own consumers. Worked out by hand,
    it has eleven uops and twelve tags, far beyond the limit.
28. A load that missed on epoch ``e`` retires, and rename frees its
    previous tag, only after ``e``'s return (a duty of the core in the
    fixed revisions, design review L-1). That tag is the one that the oldest
    held lane of a pass gets when the pass starts with an empty queue. The
    model completes a missed load at its epoch's return, so it has kept the
    duty from the start. With ``SHARED_EPOCH_DATA`` a load's data can come
    back while another miss keeps the epoch outstanding, which writes its
    tag but leaves it poisoned, and with ``RETIRE_AFTER_RETURN`` false the
    load then retires. The issue queue issues a uop only when no source reads
    poisoned, which changes nothing without the new step, since no tag was
    both written and poisoned before it. No case tried reaches the wait of
    L-1 without the duty (hand runs above). An early retirement only moves a
    tag from the load to the lane that takes it in the first pass, so the
    next pass starts with an empty queue only when nothing else frees a tag
    meanwhile. But each lane's old tag is free once its pair and the
    consumers in the store have left, and goes to the queue for the next
    pass, unless it was lent to a younger writer before the first pass. A
    case that reaches L-1 thus needs a lent old tag for every lane of the
    first pass, each with a younger writer that displaces its map entry and
    another that takes it, besides the third miss, and the tag that each
    lane takes must still be named when the lane drains again. No such case
    fits the sizes above, so the duty is stated from the review's trace and
    the model does not show that it is needed.
29. While ``drain_ready`` is low, a uop that waits with poisoned marks looks
    its marked sources up again and drops the marks once they all read
    clear (a duty of the core in the fixed revisions, design review L-2).
    The model reads the poison array at every step, so it has no stale mark
    and keeps the duty by construction. A stale mark would need a mark and
    an epoch for each source of each uop, and its late pass starts short
    only under the same conditions on lent tags as decision 28, so it was
    not modelled.
30. A lane of a group needs its own reinsertion credit, as it needs its own
    tag (design review C-1). With ``LEADING_LANES`` the first lane leaves
    with one credit and one tag, and the second follows with what it finds
    then. Before, the first lane waited for the credits of the whole group.
    No case of the model reaches C-1, which needs more uops holding credits
    than the model's two credits allow and uops that can no longer drain
    once a younger one has, so the bench case ``lanes.credits_redrained``
    is its test. With the change every run gives its recorded outcome, and
    ``messages_leading_lanes`` passes in 1,705,096 states, 1,812 more than
    with the credits of the whole group.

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

The runs were made with the drop's model at commit ``9f6be2a`` and
``make THREADS=4`` in its source copy, on 4 threads (the replays on one), with
Rumur v2025.02.02. The whole make took 25 min 4 s with compilation, of which
the runs took 863 s. With the base model of decisions 28 and 29 and the
patch rebased, every run gives the same outcome and states, and the make
took 23 min 47 s, of which the runs took 838 s (the message run 84 s). With
the credit of each lane (decision 30) every run gives the same outcome, and
only ``messages_leading_lanes`` changes, as in the base (``make sqr-model``,
25 min 4 s). The last three replays break a rule on purpose. The runs of the
base's replays give the base's outcomes and states.

=========================== ======== ======== ====== ==================================
Run                         Verdict  States   Time   Constants changed
=========================== ======== ======== ====== ==================================
messages, cases 1 to 17     pass     532,774  94 s   none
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
for ever on positions. The message run takes 94 of the 300 s that a run is
allowed. The base's runs keep their states but take longer, because the
rename rule also ranges over the positions: ``messages_latest_release`` takes
65 s against 35 s for the base's model, ``messages_seven_tags`` 117 s against
64 s and ``messages_previous_tag`` 27 s against 17 s. The replay
``messages_short_pass`` took 250 s with the four positions, so its case, which
has no stores, runs with two, both in the pool, and keeps its 629,520 states
in 172 s. The run ``messages_leading_lanes`` took 260 s with two positions
when run alone and gave no result within the limit in a whole make, so it
runs with one position and a position queue of one, and keeps the base's
1,705,096 states and 6,866,073 rules fired in 241 s. The pipeline model is
unchanged, and its run took 101 s.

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
  group and the wait of a group as a whole are not checked. The groups of
  ``GROUP_DRAINS`` wait for tags and credits only, and their replay has no
  stores;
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
