Slice buffer interface
======================

The slice buffer ``slb`` sits between the integer issue queue, rename, the load
unit and the branch unit of one core. This document gives every port and
programmer-visible register, the timing of each transfer, and the outcome of
every case in which requests meet on one tag, epoch, bank or checkpoint in one
cycle. The design behind it is described in the specification.

Conventions
-----------

All ports except the ring and scan ports belong to ``core_clk``. A transfer
takes place in the cycle in which its valid bit is high at the pins, sampled at
the rising edge that ends the cycle. Lane buses are packed vectors with lane
``i`` at bits ``[i*W +: W]``, where ``W`` is the width of one lane's field. Lane
0 is the oldest uop of a group. Two sources per uop are numbered 0 and 1, and a
per-source field of lane ``i`` and source ``s`` is at index ``2*i + s``.

Tags are physical register numbers from 0 to ``PHYS_REGS - 1`` (160 registers,
8-bit tags). Ages are 12-bit uop sequence numbers of the core. Age ``a`` is
younger than age ``b`` when ``(a - b) mod 4096`` lies in 1 to 2047, so the core
must never have more than 2,048 uops between its oldest and youngest uop in
flight. Epochs are 2-bit miss epochs handed out by the load unit.

Parameters
----------

============================ ======= ==============================================
Parameter                    Value   Meaning
============================ ======= ==============================================
``PHYS_REGS``                160     physical registers tracked (160 to 224)
``TAG_WIDTH``                8       physical tag width
``AGE_WIDTH``                12      uop age width
``ARCH_REGS``                32      architectural integer registers
``LANES``                    4       drain and reinsertion width
``ROWS``                     256     rows of each bank, 1,024 entries in all
``EPOCHS``                   4       miss epochs
``CHECKPOINTS``              64      checkpoint rows, indexed by branch tag
``LOOKUPS``                  8       same-cycle poison lookups
``FREE_DEPTH``               16      free-tag queue entries, one credit each
``REINSERT_CREDITS``         16      issue-queue entries reserved for reinsertion
``PAYLOAD_WIDTH``            36      decoded payload carried for the core
``SQ_WIDTH``                 6       store-queue index
``RING_NODE``                0       node number on the register ring
============================ ======= ==============================================

Ports
-----

North edge, issue queue
~~~~~~~~~~~~~~~~~~~~~~~

=========================== === ======= =====================================================
Port                        Dir Width   Meaning
=========================== === ======= =====================================================
``drain_valid``             in  4       lane holds a uop to drain
``drain_payload``           in  4x36    decoded payload, not interpreted by the block
``drain_age``               in  4x12    uop age
``drain_branch``            in  4       uop is a branch that owns a checkpoint
``drain_checkpoint``        in  4x6     the branch's checkpoint index (branch tag)
``drain_sq_kind``           in  4x2     bit 0 store, bit 1 load (store-queue fields)
``drain_sq_index``          in  4x6     store-queue position or predicted index
``drain_operand``           in  4x64    value of the ready source
``drain_dest_valid``        in  4       uop writes a register
``drain_dest_arch``         in  4x5     architectural destination
``drain_dest_tag``          in  4x8     physical destination, released by the drain
``drain_src_poisoned``      in  8       source is poisoned (lane 2i+s)
``drain_src_arch``          in  8x5     architectural source
``drain_src_tag``           in  8x8     physical source
``drain_src_epoch``         in  8x2     epoch of a poisoned source
``drain_ready``             out 1       a group may drain in this cycle
``lookup_tag``              in  8x8     tags to look up
``lookup_poisoned``         out 8       tag is poisoned
``lookup_epoch``            out 8x2     epoch of a poisoned tag
=========================== === ======= =====================================================

West edge, rename
~~~~~~~~~~~~~~~~~

=========================== === ======= =====================================================
Port                        Dir Width   Meaning
=========================== === ======= =====================================================
``reinsert_valid``          out 4       lane carries a reinserted uop
``reinsert_payload``        out 4x36    payload as drained
``reinsert_age``            out 4x12    age as drained
``reinsert_branch``         out 4       as drained
``reinsert_checkpoint``     out 4x6     as drained
``reinsert_sq_kind``        out 4x2     store-queue fields (0 in the base revision)
``reinsert_sq_index``       out 4x6     store-queue index (0 in the base revision)
``reinsert_operand``        out 4x64    the ready source's value as drained, else 0
``reinsert_src_poisoned``   out 8       source was poisoned at the drain and is named by tag
``reinsert_src_tag``        out 8x8     poisoned source's tag after the rewrite, else 0
``reinsert_dest_valid``     out 4       uop writes a register
``reinsert_dest_arch``      out 4x5     architectural destination
``reinsert_old_tag``        out 4x8     destination tag at the drain (but see Tag liveness)
``reinsert_new_tag``        out 4x8     new destination tag from the free-tag queue
``reinsert_credit``         in  3       reinsertion credits returned, 0 to 4 a cycle
``release_valid``           out 4       destination tag released by a drain
``release_tag``             out 4x8     released tag
``allocate_valid``          in  4       rename hands a tag out
``allocate_tag``            in  4x8     the tag handed out
``free_valid``              in  4       free tag pushed into the block's queue
``free_tag``                in  4x8     free tag
``free_sq_valid``           in  4       store-queue position pushed (unused in the base)
``free_sq_index``           in  4x6     store-queue position (unused in the base)
``free_credit``             out 4       one free-tag credit returned for each bit set
``free_sq_credit``          out 4       store-queue position credits (0 in the base)
=========================== === ======= =====================================================

East edge, load unit
~~~~~~~~~~~~~~~~~~~~

=========================== === ======= =====================================================
Port                        Dir Width   Meaning
=========================== === ======= =====================================================
``miss_valid``              in  2       load miss that poisons its destination
``miss_tag``                in  2x8     the load's destination tag
``miss_epoch``              in  2x2     the miss's epoch
``miss_return_valid``       in  1       a miss epoch has returned
``miss_return_epoch``       in  2       the epoch that returned
=========================== === ======= =====================================================

South edge
~~~~~~~~~~

=========================== === ======= =====================================================
Port                        Dir Width   Meaning
=========================== === ======= =====================================================
``mispredict_valid``        in  1       a branch has mispredicted
``mispredict_age``          in  12      the branch's age
``mispredict_checkpoint``   in  6       the branch's checkpoint index
``mispredict_restore``      in  1       the branch owns a checkpoint index
``core_clk``                in  1       800 MHz
``core_reset``              in  1       synchronous, active high
``ring_clk``                in  1       100 MHz, asynchronous to ``core_clk``
``ring_reset``              in  1       synchronous to ``ring_clk``, active high
``ring_in_valid``           in  1       ring packet present
``ring_in_write``           in  1       packet is a write
``ring_in_node``            in  4       destination node
``ring_in_address``         in  4       register number
``ring_in_data``            in  16      write data, or read data of an earlier node
``ring_out_valid``          out 1       ring packet forwarded
``ring_out_write``          out 1
``ring_out_node``           out 4
``ring_out_address``        out 4
``ring_out_data``           out 16
``scan_enable``             in  1       shift mode, also the clock gates' test enable
``scan_in``                 in  17      chain inputs, chain 16 on ``ring_clk``
``scan_out``                out 17      chain outputs
=========================== === ======= =====================================================

Port timing
-----------

Budgets are input and output delays from the mean clock arrival at the
registers, in mode ``func``.

========================================== ===================================
Ports                                      Budget
========================================== ===================================
``drain_*`` inputs                         arrive 500 ps after the clock
``lookup_tag``                             arrives 440 ps after the clock
``lookup_poisoned``, ``lookup_epoch``      required 375 ps before the next clock
``reinsert_*`` outputs                     required 560 ps before the next clock
``release_*``                              required 500 ps before the next clock
``allocate_*``, ``free_*`` inputs          arrive 440 ps after the clock
``free_credit``, ``free_sq_credit``        required 500 ps before the next clock
``miss_*``                                 arrive 625 ps after the clock
``mispredict_*``                           arrive 560 ps after the clock
other ``core_clk`` ports                   625 ps
``ring_*``                                 5 ns on ``ring_clk``
``scan_*`` in mode ``shift``               5 ns on a 10 ns clock
========================================== ===================================

The lookup path is combinational from ``lookup_tag`` to ``lookup_poisoned`` and
``lookup_epoch``. Every other output comes straight from a register.

Drain
-----

A group drains in a cycle in which ``drain_ready`` is high and at least one
``drain_valid`` bit is set. ``drain_ready`` comes from a register, so the
issue queue can use it early in the cycle. The valid lanes may have gaps. The
block packs them in lane order into consecutive store entries from the tail.

``drain_ready`` is high when the entries left free after the cycle's drain are
at least ``WATERMARK`` (4 at least), so that a whole group of four always fits.
Groups of four fill the store to 1,024 entries. Smaller groups fill it to
between 1,021 and 1,024 entries, because a registered ready cannot know the
size of the next group.

The issue queue must keep these rules, and the block asserts the first three:

- Uops drain in program order. Every drained uop is younger than every uop in
  the store.
- A drained uop has at least one poisoned source.
- At most one branch drains in a cycle.
- A source is marked poisoned when its lookup in this cycle or earlier read
  poisoned, or when it names the destination of a poisoned uop that drains or
  misses in the same cycle (the issue queue makes that compare itself, because
  a lookup sees the poison state at the start of the cycle). A uop with a
  poisoned mark may wait in the issue queue instead of draining, for example
  until its other source is ready.
- When both sources are poisoned, the operand is not used. Otherwise the
  operand is the value of the source that is not poisoned.

In the cycle of the drain the block:

- poisons each destination tag with the uop's epoch (source 0's epoch if
  source 0 is poisoned, else source 1's). The lookups of the next cycle see it;
- releases each destination tag on ``release_valid`` and ``release_tag`` two
  cycles later (a drain in cycle 0 releases in cycle 2), in lane order, packed
  from lane 0;
- writes a branch's checkpoint row one cycle later (see Recovery).

Poison lookup
-------------

Each of the eight lookups returns the poison bit and the epoch of its tag as
the array stands at the start of the cycle. Sets and clears made in a cycle are
seen from the next cycle on. A tag at or above ``PHYS_REGS`` reads clear. The
epoch output is 0 when the tag is clear. The core never sends two drain sets
or two miss sets of one tag in one cycle.

Changes to one tag in one cycle are applied in this order, the later winning:

1. the clear from a checkpoint restore;
2. the clear of every tag of a returned epoch;
3. the clear of an allocated tag (``allocate_``), and of a tag pushed into the
   free-tag queue one cycle after the push;
4. the sets from drained destinations and from ``miss_`` (a miss set wins over a
   drain set of the same tag in the same cycle, which the core never causes).

So a tag that is set and cleared in one cycle ends up poisoned. The clear of a
returned epoch takes place one cycle after the return is at the pins, so a miss
on epoch ``e`` in the cycle after ``e`` returns is a new outstanding miss, which
needs a return of its own. The load unit must not send a miss on an epoch in
the cycle in which that epoch returns, because the clear one cycle later would
remove it.

Miss and return
---------------

``miss_valid`` poisons the load's destination tag with ``miss_epoch`` at the end
of the cycle, and marks the epoch outstanding. ``miss_return_valid`` marks the
epoch returned at the end of its cycle and clears every poison bit of
``miss_return_epoch`` one cycle later, so the lookups two cycles after the
return read clear. The load unit may reuse an epoch from the cycle after its
return.

A return that finds no pass running starts one. A pass reinserts every entry of
the store in program order, whatever its epoch, four a cycle. A return that
arrives while a pass runs is served by that pass. A uop that drains while one of
its poisoned sources' epochs is neither outstanding nor missed in the same cycle
starts the next pass once the store is free. Such a late drain lowers
``drain_ready`` from the second cycle after it, so one more group may drain,
and the pass takes that group too. A return or a pass-path mispredict while a
pass is due, or while a running pass reads only killed entries, may be served
by that pass or start one more pass on the empty store, which ``PASSES``
counts.

With no pass running and no drain in flight, the first reinserted group of a
return in cycle 0 is at the west pins in cycle 5. A mispredict from the cycle
of the return to the cycle of its first group delays that group by up to three
cycles. A pass ends when its last
lane is at the west pins, and drains are accepted again from the next
cycle. A drain accepted in the cycle
of the return delays the pass by one cycle, because its bank write goes
first.

Reinsertion
-----------

``reinsert_valid`` lanes are packed from lane 0 and come in program order
(in revisions ``slb_liveness`` and ``slb_sqr_liveness``, see Groups that
leave in parts).
Every field but the sources and the new tag is as drained. For each source that
was poisoned at the drain:

- if an earlier uop of the same pass wrote the source's architectural register
  and that uop was the source's producer, the tag is that uop's new tag;
- otherwise the tag is unchanged.

The producer test is exact: the block records at the drain whether each
poisoned source names the destination of a uop that is in the store, and only
such a source is rewritten. A source poisoned by a load miss keeps its tag.
A source that was not poisoned at the drain has tag 0, and the operand is 0
when both sources were poisoned.

Every uop with a destination takes the next tag of the free-tag queue as its new
tag. Its poison was cleared one cycle after rename pushed it. Each reinserted uop takes one
reinsertion credit. A group waits, and the pass with it, until the queue holds a
tag for each of its destinations and a credit for each of its uops. In
revisions ``slb_liveness`` and ``slb_sqr_liveness`` a group short of either
leaves in parts (section Tag liveness, Groups that leave in parts).

For each reinserted uop with a destination, the issue queue rewrites every
waiting source that names architectural register ``reinsert_dest_arch`` with
``reinsert_old_tag`` to ``reinsert_new_tag``, and rename rewrites the entry of
``reinsert_dest_arch`` in its map and in its checkpoints in the same way when
it holds ``reinsert_old_tag`` (tag rewriting as described in *Ginger: Control
Independence Using Tag Rewriting*, section "Tag Rewriting 2: Actual Tag
Rewriting"). The rewrite is qualified by the architectural register because
the old tag may already belong to a younger uop that writes another register. A reinserted uop whose other
source is still poisoned reads poisoned at its lookup and drains again.

Reinsertion credits
~~~~~~~~~~~~~~~~~~~

The block starts with ``REINSERT_CREDITS`` credits after a core reset. Each
reinserted uop uses one. The issue queue returns credits on ``reinsert_credit``
(a count of 0 to 4 a cycle) as the entries that it reserves for reinsertion
become free. Stores and branches take a credit like any other uop, so none is
lost.

Free-tag queue
--------------

Rename pushes free tags on ``free_valid`` and ``free_tag``, packed or not, and
must hold one credit for each. Rename starts with ``FREE_DEPTH`` credits after a
core reset. The block returns one credit for each tag that it takes, one cycle
later on ``free_credit`` (a bit per credit). A tag pushed in cycle ``n`` can be
taken in cycle ``n + 2``.

Rename's own duties toward the block:

- every tag that it hands out is sent on ``allocate_`` in that cycle;
- a released destination tag is not handed out again, nor pushed into the
  block's queue, while a live or saved map entry or a waiting source names it.
  Until the old and new pair of the drained uop that released it has been seen
  on the reinsertion bus, it is also not handed to a writer of the same
  architectural register, nor pushed into the block's queue, because that
  pair would then rewrite the new owner's consumers. It may go to writers of
  other registers, so the store can fill with uops whose destinations were
  released;
- rename pushes a free tag into the block's queue whenever it holds a credit
  and a tag that it may push, ahead of its own allocations, so that a pass
  never waits on a tag that rename keeps.

When a tag is handed out again, the block drops the slice map entry that
still names it (one cycle after the allocation on ``allocate_``), so that a later drain poisoned through that tag is not taken
for a consumer of the drained uop that held it before.

Recovery
--------

``mispredict_valid`` gives the branch's age. When ``mispredict_restore`` is
high, ``mispredict_checkpoint`` is the branch's checkpoint index. The branch
unit may send ``mispredict_restore`` low for a branch that owns a checkpoint,
and the block then takes the pass path below. Every entry of
the store that is younger than the branch is killed. The branch unit sends no
mispredict in the four cycles after another one. The issue queue drains
nothing in the cycle of a mispredict. A group that drains in that cycle all the
same is not written to the store, although its destination tags are released
and poisoned.

- If the branch is still in the store, its checkpoint row was written, the
  age saved in the row equals ``mispredict_age``, and no pass runs or waits in
  the cycle of the mispredict, the row is restored: the tail
  moves to the entry after the branch, the slice map and the written-register
  masks take their saved values, and every poison bit that a drain set since
  the row was written and that is clear in the saved vector is cleared.
- Otherwise the block starts a pass that drops every entry younger than the
  branch and reinserts the rest.

A pass that runs when the mispredict arrives also drops every younger entry.
It still reads the dropped entries, four a cycle, until it reaches its end.
The pass path makes every checkpoint row invalid, because the pass empties the
store and a killed branch's row could otherwise match a later branch that takes
its index and age.
Younger uops can still be at the west pins in the cycle of the mispredict and
in the cycle after it, and the core squashes those itself. From the second
cycle after the mispredict no younger uop is reinserted. Poison bits set by load misses are never
cleared by a restore, and bits that a restore leaves on a squashed tag are
cleared when rename allocates that tag again.

``drain_ready`` is low in the four cycles after the mispredict, while the row is
read, compared and restored. When the recovery starts a pass, it stays low
until that pass completes.

Ordering of checkpoint accesses: a branch drained in the cycle of a mispredict
writes its row only if the row read of the restore does not take the
checkpoint memories in the same cycle. If it does not write, the row stays
invalid and a later mispredict of that branch takes the pass path.

Register ring
-------------

The ring node is on ``ring_clk``. A packet takes one ``ring_clk`` cycle through
the node. A packet whose node equals ``RING_NODE`` is served and forwarded: a
write sets the register and is forwarded unchanged, and a read is forwarded
with the register in ``ring_out_data``. Every other packet is forwarded
unchanged.

========= =============== ==== ======== ============================================
Address   Register        Type Reset    Fields
========= =============== ==== ======== ============================================
0         ``CONTROL``     RW   0x0003   bit 0 drain enable, bit 1 pass enable
1         ``WATERMARK``   RW   0x0004   free entries needed to accept a group, 4 to
                                        1,024 (a smaller value reads back as written
                                        and acts as 4; a larger one is stored as
                                        1,024)
2         ``SAMPLE``      RW   0x0000   a write requests a snapshot of the counters;
                                        bit 0 reads 1 until the snapshot is taken
3         ``DRAINED``     RO   0x0000   uops drained, modulo 65,536
4         ``REINSERTED``  RO   0x0000   uops reinserted, modulo 65,536
5         ``PASSES``      RO   0x0000   passes started, modulo 65,536
6         ``OCCUPANCY``   RO   0x0000   entries in the store
7         ``STATUS``      RO   0x0000   bit 0 pass running, bits 4 to 1 epochs
                                        outstanding
========= =============== ==== ======== ============================================

Registers 3 to 7 read the last snapshot. They read 0 while a snapshot is
pending and until the first snapshot after a ring reset, so that the ring never
samples them while they change. A ``SAMPLE`` write while a snapshot is pending
joins it. The counters count in ``core_clk``
and are reset by ``core_reset``. A snapshot takes the registers at one
``core_clk`` edge. ``DRAINED`` counts a group from the second cycle after its
drain, ``REINSERTED`` counts a lane from the cycle after it is at the west
pins, and ``STATUS`` bit 0 is 0 from the cycle in which the pass's last lane is
at the west pins. Writes to ``CONTROL`` and ``WATERMARK`` reach
``core_clk`` through a synchronized update strobe, two to three ``core_clk``
cycles after the ``ring_clk`` edge that takes the write. Other addresses read 0
and ignore writes.

With ``CONTROL`` bit 0 clear, ``drain_ready`` stays low. With bit 1 clear, no
new pass starts, and a running pass completes. A pass requested while bit 1 is
clear waits for it, and drains wait with it. ``PASSES`` also counts a pass that
finds the store empty.

Resets
------

``core_reset`` and ``ring_reset`` are synchronous to their own clocks and each
lasts at least two cycles of its clock.

================ ==================================================================
Reset            Effect
================ ==================================================================
``core_reset``   The store is empty, every poison bit is clear, no epoch is
                 outstanding, the free-tag queue is empty, the credits are at
                 their start values and every checkpoint row is invalid. From
                 its second cycle on, ``drain_ready``, ``reinsert_valid``,
                 ``release_valid`` and ``free_credit`` are 0. Every input
                 transfer is ignored while it is high. Lookups read clear from the third cycle
                 of the reset on. Transfers are accepted from the first cycle
                 after it falls (``drain_ready`` rises in the second). The ring
                 node keeps running. The core copies of ``CONTROL`` and
                 ``WATERMARK`` keep their values, and a snapshot requested
                 before or during the reset completes with zero counters.
``ring_reset``   The ring registers take their reset values and
                 ``ring_out_valid`` is 0 while it is high. The core side of each
                 crossing returns to its idle value: the copies of ``CONTROL`` and
                 ``WATERMARK`` take their reset values two to three ``core_clk``
                 cycles after ``ring_reset`` rises at the pin, and a pending
                 snapshot is dropped. The core keeps running.
================ ==================================================================

No port accepts a transfer while the logic behind it is in reset.

Scan
----

In mode ``shift`` (``scan_enable`` high) every flip-flop is on one of 17
chains: chains 0 to 15 on ``core_clk`` and chain 16 on ``ring_clk``. No chain
mixes clocks. The scan ports are in the RTL, with ``scan_out`` driven low until
the chains are stitched in the layout.

Store-queue fields (revision slb_sqr)
-------------------------------------

In revision ``slb_sqr`` the store-queue fields carry store-queue positions
through the block, and the block gives each reinserted store a new position
and rewrites the predicted position of each reinserted load (store tag
rewriting as described in *Ginger: Control Independence Using Tag
Rewriting*, section "SQIP and Store Tag Rewriting"). In the base revision
``reinsert_sq_kind``, ``reinsert_sq_index`` and ``free_sq_credit`` are 0 and
``free_sq_valid`` is ignored, so a load-store unit that works with the base
holds no position credits.

=========================== === ======= =====================================================
Port                        Dir Width   Meaning in ``slb_sqr``
=========================== === ======= =====================================================
``drain_sq_kind``           in  4x2     0 no field, 1 store, 2 load with a predicted
                                        position, 3 reserved
``drain_sq_index``          in  4x6     the store's position, or the load's predicted position
``reinsert_sq_kind``        out 4x2     as drained
``reinsert_sq_index``       out 4x6     the store's new position, or the load's position
                                        after the rewrite
``free_sq_valid``           in  4       position pushed into the block's queue
``free_sq_index``           in  4x6     the position
``free_sq_credit``          out 4       one position credit returned for each bit set
=========================== === ======= =====================================================

============================ ======= ==============================================
Parameter                    Value   Meaning
============================ ======= ==============================================
``SQ_FREE_DEPTH``            16      position queue entries, one credit each
============================ ======= ==============================================

The ports keep the budgets of their buses (port timing above), and the two
outputs come from registers.

Drain and reinsertion
~~~~~~~~~~~~~~~~~~~~~

Positions are 0 to 63. A load without a predicted store drains with kind 0.
The issue queue never sends kind 3, and the block asserts it. The block keeps
the kind and the index of every drained uop with the entry.

The store-queue fields are defined on valid lanes only. On each valid lane
``reinsert_sq_kind`` is as drained, and ``reinsert_sq_index`` is:

- for a store, the next position of the block's queue, taken by the stores
  of the group in lane order. The store holds this position from then on;
- for a load with predicted position ``x``, the new position of the latest
  earlier lane of the same group that is a store that drained with position
  ``x``. Without such a lane, it is the new position of the latest store of
  the same pass, in an earlier group, that drained with position ``x``.
  Without such a store, it is ``x``;
- for kind 0, as drained.

With the duties of the load-store unit below, the index of a load lane in the
cycle in which it is at the west pins is the position that its predicted
store holds in that cycle, when that store is older than the load and has not
committed. In every other case the index names no store older than the load,
so the load-store unit finds a wrong prediction by comparing ages.

No rewrite crosses from one pass to the next. A group waits, and the pass with it, until the block's queue holds a
position for each of its stores, a tag for each of its destinations and a
credit for each of its uops, and then leaves as a whole. In
``slb_sqr_liveness`` a group short of any of the three leaves in parts
(section Groups that leave in parts).

Position queue
~~~~~~~~~~~~~~

The load-store unit pushes free positions on ``free_sq_valid`` and
``free_sq_index``, packed or not, and must hold one credit for each. It
starts with ``SQ_FREE_DEPTH`` credits after a core reset. The block takes
positions in the order of their pushes, and in lane order within a push. A
position pushed in cycle ``n`` can be taken in cycle ``n + 2``. The block
returns one credit for each position that it takes, one cycle later on
``free_sq_credit`` (a bit per credit).

The load-store unit's duties toward the block:

- a store's position stays its own until the store is at the west pins on a
  valid reinsertion lane (found by its age) or is killed. Until then it is
  neither given to another store nor pushed into the block's queue, also
  while the store waits in the block;
- in the cycle in which a store is at the west pins, its old position
  leaves the store for the block's queue (next item), and every waiting load
  and store map entry that names the old position is rewritten to the new
  one. Loads at the west pins in the same cycle count as waiting, in any
  lane, so a load that predicted a younger store of its own group follows
  that store to its new position. A load that drains from the next cycle on
  carries the new position;
- after a core reset it pushes ``SQ_FREE_DEPTH`` free positions. From then
  on it pushes the old position of each store at the west pins in the next
  cycle, using the credit that returns with that store, and pushes no other
  position. A position freed by a commit or a kill goes to its own stores
  only. The block's queue and the positions in flight to it thus always
  hold ``SQ_FREE_DEPTH`` positions, which the core's own stores never use,
  so those stores hold at most 48 of the 64;
- a load never drains with kind 2 and a predicted position that is in the
  block's queue, meaning pushed and not yet seen as a store's new position
  at the west pins. Such a load drains with kind 0;
- after a core reset, no load drains with kind 2 until the whole pool of
  ``SQ_FREE_DEPTH`` positions has been pushed. Otherwise a load can drain
  with the position of a store that has since committed, and a later pool
  push gives that position to an older slice store, whose new position the
  load then names without having predicted it. Pushing the pool in the first
  four cycles after the reset keeps the rule as long as no load drains in
  those cycles;
- a store that is younger than a mispredicted branch and is at the west pins
  in the cycle of the mispredict or in the cycle after it is squashed by the
  core. Its old position is pushed as for any store at the pins, and its new
  position goes to the load-store unit's own stores.

Cases that meet on one entry or resource
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A store and a load in a later lane of the same group, where the load
       predicts the store's old position
     - The load leaves with the store's new position in the same cycle, and
       the store's entry is written at the end of that cycle.
   * - A load in an earlier lane than a store of the same group with the
       load's predicted position
     - The store does not rewrite the load. The load sees the table as it
       stands at the start of the cycle.
   * - Two stores of one group that drained with one position
     - Never sent, since a position belongs to one store (asserted within a
       group). The later lane's new position is the one written and the one
       that later loads take.
   * - A load whose predicted store is not held in the block, or is younger
       than the load
     - The load keeps its predicted position. It names the predicted store
       if that store is older than the load and has not committed, and
       otherwise no store older than the load, also when the position has
       been freed and given to another store meanwhile.
   * - A load whose predicted store was reinserted in an earlier pass
     - The load drained with the store's new position, so it is rewritten
       only if the store drained again and is reinserted before it in this
       pass.
   * - An entry written in one pass and read in the next
     - It is not seen. The table is empty from the cycle after a pass
       starts, and positions left in the block's queue stay there for the
       next pass.
   * - The block's queue runs short of positions in mid-pass
     - The group holds with every lane, ``reinsert_valid`` is 0, the table
       is unchanged and the rows behind wait without loss. The group leaves
       in the first cycle in which the queue holds a position for each of
       its stores, together with the tags and credits that it needs. A group
       without stores does not wait for positions. While the load-store unit
       keeps its duties, the queue runs short only before it has pushed the
       whole pool after a core reset.
   * - A push and a take in one cycle
     - The take uses positions pushed up to two cycles earlier. The pushed
       position can be taken from the second cycle after its push.
   * - A mispredict while a pass runs
     - Killed entries take no position and write no table entry. In the
       cycle after the mispredict no group leaves the rename stage, and the
       group in it drops its lanes younger than the branch. From the second
       cycle after the mispredict it waits only for the positions of the
       stores that it keeps and takes exactly those. Its lanes are at the
       west pins (``reinsert_valid``) from the third cycle after the
       mispredict at the earliest, and ``free_sq_credit`` returns one
       credit for each kept store in that same cycle. Younger stores
       already at the west pins are squashed by the core. No table entry
       needs repair, since only younger loads could read the entries of
       younger stores.
   * - A mispredict served by a restore
     - The table and the block's queue are unchanged. The load-store unit
       frees the positions of the killed stores for its own stores and
       pushes none of them.
   * - ``core_reset`` alone, in mid-pass
     - The pass ends with the store. The table is empty and the block's
       queue holds no position from the second cycle of the reset, and
       ``free_sq_credit`` and ``reinsert_valid`` are 0 from the second cycle.
       A group that leaves in the first cycle of the reset reaches no pin and
       returns no credit. Pushes are ignored while the reset is high. The
       load-store unit restarts with ``SQ_FREE_DEPTH`` credits, and every
       position that it pushed before the reset ended is free again.
   * - A push in the first cycle after ``core_reset``
     - It is accepted and can be taken in the third cycle after the reset.
       No store can be taken before a drain, and ``drain_ready`` rises in the
       second cycle after the reset.
   * - ``ring_reset`` alone
     - No effect on the store-queue fields, the table or the block's queue.

Tag liveness (revisions slb_liveness and slb_sqr_liveness)
----------------------------------------------------------

Revisions ``slb_liveness`` (the base with the fix) and ``slb_sqr_liveness``
(the drop with the fix) change the rules of the free-tag queue and of
rename's tags, so that a pass whose epochs have all returned gets the tags
that it needs (design review, B-6), and they send a group short of tags or
credits in parts (Groups that leave in parts below). The ports, their
widths and their timing are those of the base and of ``slb_sqr``.

A tag is held for register ``a`` from the drain of a uop that writes ``a``
with it until that uop's pair is seen on the reinsertion bus, or until the
tag is seen as the new tag of a lane with ``reinsert_valid`` and
``reinsert_dest_valid`` high, in any lane and for any register. On a lane
without a destination ``reinsert_new_tag`` is 0 and ends no hold. The rules
of the free-tag queue above stand, with these changes:

- rename may push a held tag into the block's queue when the tag is free:
  no uop between rename and commit writes it, and no live or saved map
  entry, no source of such a uop and no store entry names it. The released
  destination of the stored writers that hold it does not count. In release
  1.0 rename had to keep the tag until the pair was seen;
- rename never hands a held tag to its own writer of the register for which
  it is held, as in release 1.0;
- a pair rewrites the sources of every uop that rename read from its map
  before the pair's cycle and that has not issued, in the issue queue and in
  the stages between the map and the issue queue, and the live map and the
  saved maps. A map read in the pair's cycle sees the new tag. The lanes at
  the west pins in the same cycle are renamed by the block and are not
  rewritten by it;
- on each lane with ``reinsert_valid`` and ``reinsert_dest_valid`` high,
  rename finds the next younger writer of ``reinsert_dest_arch`` by
  ``reinsert_age`` and records ``reinsert_new_tag`` as the tag that it frees
  when it retires. A writer whose earlier tag was released by a drain frees
  only a tag so recorded, and a stored writer that is killed never frees its
  released tag. The pair cannot serve here, because its old tag may equal
  its new tag;
- the tag that a writer frees at retirement is its previous tag. That is
  the tag that its register held before it or, for a writer whose earlier
  writer of the register drained, the tag recorded for it by the rule above,
  and none until one is recorded. A later record replaces an earlier one.
  Rename frees a writer's previous tag only once the writer has completed,
  and for a writer that drained, only once its latest reinserted uop has
  completed. The rule does not govern released tags, which rename lends as
  before. A rename that frees previous tags at retirement meets it
  unchanged. With it, each reinserted writer gives back a tag when it
  completes or retires, so a pass whose epochs have all returned gets back
  a tag for each tag that it takes, a few cycles later.

The block records every tag that it takes from its queue in a pass, from
the pass's first group until the next pass starts. When a reinserted uop
with a destination has an old tag that the block has taken in the same
pass, in an earlier cycle or in another lane at the west pins in the same
cycle, the block sends ``reinsert_old_tag`` equal to
``reinsert_new_tag``. Such a pair
rewrites nothing. The tag was pushed while free, so the stored uop's value
has no reader, and its real pair would rewrite the consumers of the tag's
new owner. In these two revisions ``reinsert_old_tag`` is therefore the
destination tag at the drain or, in that case, the lane's new tag. Every
other field of the lane is as in the base.

After ``core_reset`` the store is empty and every hold has ended. Tags in
the block's queue are lost to it, and rename holds them as free again, as it
holds every tag that it pushed and the block has not sent as a new tag.
Rename takes every writer that was in the store as killed, so it keeps no
previous tag for it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A held tag is pushed and taken by an earlier writer of its register
       in the same pass
     - The earlier writer's pair names the tag as new. The stored writer's
       pair, later in the pass, has its new tag as the old one.
   * - A held tag is pushed and taken by a writer of another register
     - As above. The stored writer's pair rewrites nothing.
   * - A held tag is taken in the same cycle as its stored writer leaves,
       by an earlier or a later lane of its group
     - The stored writer's pair has its new tag as the old one. The lanes
       that read the taken tag are renamed by the block.
   * - A held tag is pushed and is still in the queue when its stored
       writer is reinserted
     - The writer's pair is sent as in the base and rewrites only sources
       renamed before its cycle, which do not name the tag. The hold ended
       with the pair, and the tag is taken later, also when a lane of the
       writer's own group that leaves in a later cycle takes it.
   * - A tag taken in one pass, and a stored writer with that old tag in the
       next pass
     - The record is clear from the cycle after the next pass starts, so the
       writer's pair is sent as in the base.
   * - A held tag is taken and the stored writer is killed by a mispredict
     - The writer is not reinserted and sends no pair. The hold ended when the
       tag was seen as a new tag.
   * - A stored writer's previous tag has no reader left when the writer
       drains
     - Rename keeps the tag until the reinserted writer has completed, then
       frees it and pushes it ahead of its own allocations.
   * - A reinserted uop retires and frees a tag while rename holds no
       credit
     - The uop's take returned a credit one cycle after it, before the uop
       can retire, so rename pushes the freed tag ahead of its own
       allocations whenever it holds a credit. Without one, the queue is
       full.
   * - A lane that the core squashes at the west pins after a mispredict
     - Its new tag ends the holds on that tag. Only uops younger than the
       branch could carry the tag as an old tag later in the pass, and they
       are killed.

Groups that leave in parts
~~~~~~~~~~~~~~~~~~~~~~~~~~

In these two revisions a group that the free-tag queue, the reinsertion
credits or, in ``slb_sqr_liveness``, the position queue do not cover leaves
in parts (design review, R-2 and C-1). The ports, their widths and their
timing stay as they are, and so do rename's duties above.

In each cycle the block sends the group's oldest lanes still held that the
queue's tags, the credits and the positions cover together, each lane
counting one credit, one tag if it has a destination and one position if it
is a store. Its destinations take the next tags in lane order, and its
stores the next positions. The other lanes wait and leave in later cycles,
and the tags and positions that a later part takes are counted from the
head of each queue as it then stands. A group that the three cover leaves
whole, as in release 1.0. ``reinsert_valid`` then changes as follows:

- the valid lanes of a cycle are contiguous and in program order, and every
  lane of a cycle is younger than every lane of an earlier cycle of the same
  pass;
- a cycle that carries the rest of a group starts at the group's oldest
  lane still held, on that lane's own number, so its valid lanes need not
  start at lane 0. Every other cycle starts at lane 0.

A pass ends when its last lane is at the west pins, which is the last part
of its last group. Each lane's pair is applied as for a whole group. A later
part's sources that name an earlier lane of its group carry that lane's new
tag, as the sources of a later group do, so the pairs of the earlier part do
not rewrite them.

The block relies on two duties of the core, without which a pass can still
wait for ever on tags:

- a load that missed on epoch ``e`` retires, and rename frees its previous
  tag, only after ``e``'s return is at the east pins. This holds also when
  the load's own data came back earlier while another miss kept ``e``
  outstanding, because the tag that the load frees must reach a pass that
  holds a lane that waited on ``e``;
- while ``drain_ready`` is low, the issue queue looks up again the marked
  sources of every uop that waits with a poisoned mark, and drops the marks
  of a uop once all of its marked sources read clear. Otherwise a uop whose
  epoch returned during a pass drains when the pass ends and starts a pass
  of its own with the queue empty, while the uops that could free tags wait
  behind it.

The first duty costs the load unit a bit for each load that missed, cleared
by the return of the load's epoch, and can hold a load's retirement until
the other misses of its epoch return. The second takes lookup ports from
new uops while a pass runs, at most for the uops that wait with marks.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - The queue holds three tags and the group has four destinations
     - Lanes 0 to 2 leave together. Lane 3 leaves alone, on lane 3, in the
       second cycle after rename pushes a tag.
   * - Three credits are free and the group has four uops
     - Lanes 0 to 2 leave. Lane 3 leaves in the cycle after a credit
       returns on ``reinsert_credit``.
   * - The group's first lane has no destination and the queue is empty
     - That lane leaves with a credit, and the rest wait.
   * - The queue holds one tag, the group is a store, a writer, a store and
       a writer, and the position queue holds one position (drop)
     - Lanes 0 and 1 leave, since lane 2 needs a second position. Once the
       position queue holds another, lane 2 leaves, and lane 3 waits for a
       tag.
   * - A lane leaves with tag T, and a held lane of its group later takes
       the lane's old tag
     - The leaving lane's pair is sent as for a whole group. The held
       lane's later take of the old tag does not change it.
   * - A mispredict while part of a group is held
     - In the cycle after it, the held lanes younger than the branch are
       dropped and nothing leaves, as for a whole group.
