Slice buffer specification
==========================

The slice buffer ``slb`` holds the uops of one integer core that depend on an
L2 miss. Uops whose source is poisoned by a miss leave the issue queue into the
buffer, so the issue queue and the register file keep flowing while the miss is
outstanding. When the miss returns, the uops are re-renamed and sent back to
rename in program order. The block is built in ASAP7 with the kit's fakeram
macros and closed at 800 MHz at the SS corner (0.63 V, 100 C). The ports,
registers and the outcome of colliding requests are given in the interface
document. This document gives the design behind them.

Units
-----

The block is flat. Each unit is one module.

====================== ==============================================================
Module                 Function
====================== ==============================================================
``slb``                top, wiring only
``slb_drain``          north input registers, lane packing and rotation into the
                       banks, destination release, drain-side slice map lookup,
                       predecode of the drain's poison sets
``slb_poison``         poison bit, epoch and set kind for each physical register,
                       eight lookup trees
``slb_store``          head, tail and pass pointers, bank row addresses, pass
                       sequencer, read rotator, kill filter, occupancy
``slb_bank``           one bank's three macros, write and read staging (four copies)
``slb_rename``         slice map and written-register masks, pass map, free-tag
                       queue, reinsertion credits, group rename, reinsertion output
                       registers
``slb_checkpoint``     three 64x256 macros, row valid bits, snapshot and restore,
                       restore clears as one register for each group of 16 tags
``slb_miss``           east input registers, outstanding and live epochs, return
                       pulse, predecode of the miss sets
``slb_ring``           ring node, control registers, counters and their crossings
``slb_sram_256x64``    wrapper of ``fakeram_256x64``
``slb_sram_256x32``    wrapper of ``fakeram7_256x32``
``slb_sram_64x256``    wrapper of ``fakeram7_64x256``
``slb_clock_gate``     wrapper of ``ICGx1_ASAP7_75t_R``
``slb_sync``           two-stage synchronizer
====================== ==============================================================

Store organisation
------------------

The store holds 1,024 entries in program order between a head and a tail
pointer. The pointers are 11 bits wide, 10 bits of entry number and a wrap bit.
Entry ``n`` lies in bank ``n mod 4`` at row ``n / 4``, so four consecutive
entries always lie in four banks. Each bank gets its own row address, which is
the row of the head or the next row.

Each entry has three words, one in each macro of its bank.

Payload word (``fakeram_256x64``):

======== ========================================================
Bits     Field
======== ========================================================
35:0     payload
47:36    age
48       branch
54:49    checkpoint index
56:55    store-queue kind (0 in the base revision)
62:57    store-queue index (0 in the base revision)
63       0
======== ========================================================

Tag word (``fakeram7_256x32``). Source A is the first poisoned source: source
0 if it is poisoned, else source 1.

======== ========================================================
Bits     Field
======== ========================================================
7:0      destination tag
12:8     destination architectural register
13       destination valid
21:14    source A tag
26:22    source A architectural register
27       both sources poisoned
28       source A names a uop in the store
29       source A is source 1
31:30    uop epoch (source A's epoch)
======== ========================================================

Operand word (``fakeram_256x64``): the ready source's value. When both
sources are poisoned, bits 7:0 hold source 1's tag, bits 12:8 its
architectural register and bit 13 whether it names a uop in the store. The
other bits are 0.

Drain pipeline
--------------

========= ====================================================================
Cycle     Action
========= ====================================================================
0         group at the north pins; accepted when ``drain_ready`` is high.
          Destination tags poisoned at the end of the cycle. Input registers
          loaded through a clock gate enabled by the acceptance.
1         producer test of each poisoned source against the earlier lanes and
          the slice map; lanes packed and rotated from the tail into the banks;
          bank writes, slice map and mask update, tail update, branch's
          checkpoint row write; ``release_`` registers loaded.
2         ``release_`` at the west pins.
========= ====================================================================

The producer test marks a poisoned source as naming a uop in the store when an
earlier lane of the same group writes its architectural register with that tag,
or when the slice map holds that tag for the register. The slice map holds, for
each architectural register, the old destination tag of the youngest uop in the
store that writes it, and the written-register masks say for each epoch which
entries are valid. The masks are cleared when a pass completes, because the
store is then empty.

Size
----

``PHYS_REGS`` moves the size most, and the requirements accept 160 to 224.
The first synthesis (Yosys, LVT at SS, before scan, tree and repair) gave
53,401 cells at 192 registers and 50,351 at 160, of which about 7,400 are the
mapper's buffers in each case (runs r02 and a synthesis of the same RTL at 160).
160 comes nearest the planned 47,000 cells, and it also shortens the lookup
trees, whose placed timing at 192 registers missed by 68 to 78 ps. The block
tracks 160 physical registers, the bottom of the accepted range, so nothing
further can be taken off the size without cutting a unit.

The planned size is corrected to the measured one. The frozen RTL gives 51,505
synthesized cells (44,538 logic cells) and 55,794 cells after scan, the clock
tree and repair (run r10), against the first estimate of about 47,000. The
locked cell count of 94,000 is a ceiling at twice the estimate, since synthesis
settings alone move the count by half, and sign-off holds the synthesized cells
to 1.5 times it. Nothing is padded or cut to meet either figure.

Poison array
------------

Each physical register has a poison bit, a 2-bit epoch and a kind bit (1 when a
drain set the bit, 0 when a miss did). The array is in flip-flops. Sets, clears
and their order are given in the interface document. Each of the eight lookups
is a 160-to-1 selection of three bits, done as a predecode of the tag into
two one-hot groups and an AND-OR tree. The reset clears the array in its first
cycle, so the trees need no gate on the reset, which would put the reset pin on
the lookup path.

Sets arrive late from the north, east and west pins. The drain and miss units
therefore send each set tag as one-hot halves: a high half for the poison bit
and for each epoch bit, and a low half shared by them. The unit boundary keeps
synthesis from folding a late epoch pin into every register of the array.

Lookup stage budget
~~~~~~~~~~~~~~~~~~~

The lookup path has 1,250 less 440, 375 and 40 ps, which is 395 ps, or about
376 ps of cell and wire delay after the 5% derate.

=============================== ========
Stage                           Budget
=============================== ========
input buffer and predecode      90 ps
word select                     80 ps
OR tree (160 to 1)              140 ps
output driver and wire to pin   66 ps
=============================== ========

These cells are SLVT and placed in a fence of at most 40 x 40 um under the 88
lookup pins.

Pass pipeline
-------------

A pass reinserts every entry from the head to the pass end, which is the tail
when the pass starts. Drains wait while a pass runs, so the store is empty when
the pass completes.

========= ====================================================================
Cycle     Action (return at the east pins in cycle 0, no pass running)
========= ====================================================================
0         return at the east pins, registered
1         epoch clear, pass start, bank row addresses to the macros
2         bank read, data registered beside each bank
3         read rotator into lane order, kill filter on age
4         producer rewrite through the pass map and the earlier lanes, new tags
          from the free-tag queue, pass map update, output registers loaded
5         output registers drive the west pins
========= ====================================================================

The pass map holds, for each architectural register, the new tag of the last
uop of the current pass that writes it, and a valid bit. It is cleared when a
pass starts. A source marked as naming a uop in the store takes the pass map's
tag when the entry is valid, or the tag of an earlier lane of the same group
that writes its register, the youngest one winning. Other sources keep their
tag.

When the group in cycle 4 lacks tags or credits, it holds, and the rows behind
it wait in a skid buffer beside the banks, so that no bank read is lost. Reads
restart once the skid buffer has room. In revisions ``slb_liveness`` and
``slb_sqr_liveness`` the group sends the lanes that the tags and credits
cover and holds the rest (section Tag liveness, Groups that leave in parts).

Recovery
--------

A checkpoint row is written one cycle after its branch drains, at row
``drain_checkpoint``. It holds the poison vector, the tail after the branch,
the branch's age, the slice map and the written-register masks, as they stand
after the branch's lane, and the valid bits of the other rows. A restore keeps
only the rows that were valid when its own row was written, so the rows of
younger branches become invalid.

========== ======== =================================================
Macro      Bits     Field
========== ======== =================================================
row 0      159:0    poison vector (``PHYS_REGS`` bits)
row 0      234:224  tail after the branch, with its wrap bit
row 0      246:235  branch age
row 1      255:0    slice map, register ``r`` at bits ``8r+7:8r``
row 2      127:0    masks, epoch ``e`` at bits ``32e+31:32e``
row 2      191:128  row valid bits when the row was written
========== ======== =================================================

A row is valid from its write until its branch is reinserted or a pass
completes. On a mispredict the row is read in cycle 1 and compared in cycle 2.
When it is valid and its age equals the mispredict's, it is registered and
restored at the end of cycle 3. The register stage is there because the
checkpoint macros sit on the west edge, while the poison array and the store
pointers are on the east side. The restore
clears a live poison bit only when a drain set it and the saved vector has it
clear. While the branch is in the store, every drain since its row was written
is of a younger uop, so such a bit belongs to a squashed uop. Bits that misses
set are left alone, because the load may be older than the branch.

Without a valid row the block records the branch's age in the kill filter and
starts a pass. The pass drops every entry younger than the branch, so the store
is empty afterwards and the slice map needs no repair.

Clocks and resets
-----------------

========== ========== ================================================
Clock      Period     Domain
========== ========== ================================================
core_clk   1.25 ns    everything but the ring node
ring_clk   10 ns      ring node and its registers, asynchronous
========== ========== ================================================

Both resets are active high and synchronous to their clocks. ``ring_reset``
is also synchronized into ``core_clk``, where it returns the core side of each
crossing to its idle value. ``core_reset`` is not synchronized into
``ring_clk``, because a reset of two ``core_clk`` cycles can fall between two
``ring_clk`` edges. The core side keeps its copies of the settings through a
core reset, and a snapshot that is pending across it completes with zero
counters.

Sizes and margins
-----------------

Die
~~~

The macros take 11,691 um2:

=================== ===== =============== ==========
Macro               Count Size (um)       Area (um2)
=================== ===== =============== ==========
``fakeram_256x64``  8     16.72 x 42.00   5,618
``fakeram7_256x32`` 4     8.36 x 42.00    1,404
``fakeram7_64x256`` 3     33.25 x 46.80   4,668
=================== ===== =============== ==========

The core area is the synthesized cell area plus the macro area, divided by
the starting utilization of 51%, before scan, clock tree and repair. The die is
a 1.6:1 rectangle around that core. The outline, pins, macro placement and
power grid are frozen with the base revision, and the final RTL drop must fit
the same core at no more than 56% measured the same way.

Free-tag queue and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

A tag taken in cycle ``n`` returns its credit at the west pins in cycle
``n + 1``. Rename registers the credit and pushes a new tag in cycle ``n + 2``,
and that tag can be taken in cycle ``n + 4``. Four cycles at four tags a cycle
keep 16 tags in flight, so ``FREE_DEPTH`` is 16, the least depth that keeps a
pass at full rate with a rename that answers at once.

Reinsertion credits return from the issue queue in the same way. A uop loaded
into the output registers in cycle ``n`` is at the pins in ``n + 1``. A credit
returned in ``n + 2`` can be used in ``n + 3``, so 12 credits cover the round
trip, and ``REINSERT_CREDITS`` is 16 to allow one cycle more in the issue
queue.

Macro timing
~~~~~~~~~~~~

The fakeram views give 218 ps from the clock to read data, and 50 ps of setup
and 50 ps of hold on every input. They are typical views only, so they carry a
10% derate (240 ps read). Read data is registered beside its bank in the cycle
after the address, which leaves about 900 ps for the wire and the staging
register. Every macro input needs about 50 ps of hold at the fast corner, or
two to three BUFx2 cells. With about 190 inputs a bank that is about 500
buffers, which fit in the 10 um channel beside each bank column.

Routing over the bank columns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

M5 and M7 are vertical, so westward buses cross a bank column on M6 (and on M4
in its routing gap). M6 has a 64 nm pitch, so a 126 um column has 1,968 tracks,
about 1,700 beside the power straps and about 1,275 after the global router's
derating. The load that crosses the columns westward is the bank read data on
its way to rename (4 x 160 bits, 640 tracks in the worst column) and the poison
vector to the checkpoint macros (160), about 800 tracks. The checkpoint macros
sit beside rename on the west, so no checkpoint data crosses back.

Floorplan
---------

::

                north: drain lanes over the bank columns         lookup pins
        +-----------+-------------------------------------+----------------+
        |           | drain input registers and rotator   | poison array   |
  west  | rename,   |-------------------------------------| and 8 trees    | east
        | output    | bank 0 | bank 1 | bank 2 | bank 3    | (fence, SLVT)  | miss,
        | registers,| three macros stacked in each column |----------------| return
        | check-    | pins west into a channel with the   | store control, |
        | point     | bank's write, read and hold cells   | miss, epochs,  |
        | macros    |                                     | ring node      |
        +-----------+-------------------------------------+----------------+
                south: mispredict, ring, scan, clocks, reset

======== ================================================ =============
Edge     Ports                                            Layers
======== ================================================ =============
north    ``drain_*``, ``drain_ready``, ``lookup_*``       M5, M7
west     ``reinsert_*``, ``release_*``, ``allocate_*``,   M4, M6
         ``free_*``
east     ``miss_*``                                       M4, M6
south    ``mispredict_*``, ``ring_*``, ``scan_*``,        M5, M7
         ``core_clk``, ``core_reset``
======== ================================================ =============

Signals route on M1 to M7. M8 and M9 carry power only.

Power grid
----------

The grid has M1 and M2 rails, sparse M5 and M6 straps, M5 and M6 straps over
each macro column that reach the macros' M4 supply pins, and a dense M8 and M9
mesh. The block's supply pins are on M9. Static IR drop is within 3% on each
rail at the workload's power plus 1.5 mW for each macro.

The block is fed from flip-chip bumps above it. Each rail has a bump every
50 um in both directions, the VSS array offset from the VDD array by 25 um in
both, and each bump sits on a 16 um pad that ties to the M9 straps of its rail
under it. Of the 3%, the block takes 2.5% (17.5 mV) from the pads to the
cells, and the chip level keeps 0.5% (3.5 mV) for the bumps, the package and
its own wiring. Sign-off is given the pad contacts as the supply sources (in
``signoff/slb.toml``, written by ``scripts/power_sources.py`` from the routed
grid), three points on each strap under a pad, and holds the drop to the
block's 2.5% as a goal of its own. Run r10's grid read 2.02% (14.2 mV) so fed,
against 1.50% when every M9 pin was taken as a source.

The M1 and M2 rails are the weak link. Each rail is tied to the grid only at
the M5 straps, every 10.8 um, and a rail of 18 nm drops about 35 ohms a micron
with both layers. Clock buffers switch every cycle, and the tree builder can
line them up along one row: in run r12, 60 of them sat on one VSS rail within
38 um of the east edge and drew 319 uW, and that rail read 18.3 mV (2.61%)
where its neighbours read 7 mV. The ECO therefore moves clock buffers so that
no span of a rail between two straps carries more than three of them.

Clock tree
----------

``core_clk`` enters at the centre of the south edge and reaches 5,925
flip-flops, 11 clock gates and 15 macros. The tree is planned from the
floorplan as follows.

- Levels. The root is a BUFx12 at the pin. The tree builder lays an H-tree of
  BUFx12 buffers over the registers and ends it at leaf buffers (BUFx8) that
  each drive a cluster of at most 6 flip-flops within 10 um. The tree stage
  sets a fanout limit of 6 for its own session, which bounds the clusters and
  carries the H-tree down until each of its last nets drives at most 6 leaf
  buffers. Without it, clusters of 16 within 20 um (run r10) ended the H-tree
  in leaf regions of 43 x 24 um whose star nets had branches of 5 to 49 um,
  and clusters of 8 within 10 um (run r11) left last nets that drove 16 leaf
  buffers.
- Clock gates. Each of the 11 gates (three large ones in the drain and rename
  units with 600 to 910 flip-flops, and two for each bank with 149) gets a
  subtree of its own, built to the same number of levels as the free
  registers' tree (``-balance_levels``), and the gate is a sink of the tree
  above it.
- Layers. Clock nets route on M4 to M7. The builder's wire estimate is that
  of M5 (19.3 ohm/um), which matches the length-weighted mean of the trunks'
  M4 to M7 wires in run r10's routed tree (17.9 ohm/um). The short pin
  connections on M2 and M3 are not trunks.
- Balancing. On global-route parasitics, clock gates whose registers arrive
  late are hung one level higher and early gates and leaves get a delay
  buffer in front of them, within the tree stage.
- Macros. Their clock pins are taken off before the tree is built and hung on
  the register tree afterwards, each with a buffer of its own, clocked 25 ps
  ahead of the registers' mean arrival at SS, so that most of the 50 ps of
  hold that each macro input needs comes from the clock rather than from hold
  buffers. The macro inputs' setup pays for it.
- Port registers. They hang on the same tree as the other registers, with no
  branch of their own, and are held to the mean arrival by the budget below.
- ECO. On extracted parasitics, the driver of a clock net with a pin over
  58 ps at SS takes the next larger buffer (up to BUFx24), since TT reads
  about 15% below SS on this tree and sign-off holds clock pins to 60 ps at
  TT. Leaf buffers whose registers arrive far from the mean then take another
  threshold voltage (SLVT when late, RVT when early), which keeps every wire.

``ring_clk`` has its own small tree for the ring node. Clock buffers are LVT
unless the ECO swaps them. Flip-flops are LVT, except where the ECO swaps them.

The budget below is measured on the final database with extracted parasitics
by ``scripts/clock_figures.tcl``, which ``make signoff`` runs. Registers on
port paths are those that an input other than a scan port reaches or that
reach an output other than a scan port.

Port registers are not a local group, so they take no branch of their own.
In the drop with the fix, 3,121 of its 6,848 registers are on port paths:
940 behind the drain's input gate, 668 behind rename's output gate, and
1,513 on the free tree across the block, most of them in the fan-out of
``core_reset`` (runs record, Tree trials on the drop with the fix). Their
distance from the mean follows from the tree's trunk and balancing.

=================================== =========== ======================
Figure                              Budget      Sign-off limit
=================================== =========== ======================
insertion delay, mean at SS         450 ps
register spread at SS               100 ps
port registers from the mean        50 ps       62.5 ps (5% of period)
clock pin slew at TT                            60 ps
=================================== =========== ======================

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``slb_clock_gate`` on the
wide enabled registers (drain input registers, read staging and reinsertion
outputs). Their test enable is ``scan_enable``.

Threshold voltages
------------------

Cells are LVT, with the lookup trees' decoders, trees and port buffers in SLVT.
Setup repair may use SLVT. SLVT is at most 28% of cells.

The ECO on the extracted routed database works in three stages. The first
upsizes the drivers of clock nets with a slow pin, swaps clock buffers against
skew (SLVT on branches whose registers are all late, RVT on branches whose
registers are all early), the cells of failing setup paths to SLVT and the LVT
cells of failing hold paths to RVT where 40 ps of setup slack remains, moves
clock buffers off crowded rails (see Power), repairs slew and capacitance 15%
below the limits, and puts an RVT ``HB1xp67`` delay cell on each load pin
within 10 ps of a hold miss that has 60 ps of setup slack. Only the new,
resized and moved cells are legalized, and the nets on them are routed again.

The second stage works on the first one's extraction, because the rerouted
clock nets move hold at FF by some tens of ps. It repeats the clock swaps and
the setup and hold swaps, puts a ``BUFx4`` halfway between a driver and each
group of its load pins that read over 290 ps of slew while the driver's output
reads under it, and adds delay cells as the first stage does. Again only the
nets on changed cells are routed. The third stage swaps setup and hold
threshold voltages on the second stage's extraction, which changes no wire.

Scan
----

Every flip-flop is scanned. There are 16 chains on ``core_clk`` and one on
``ring_clk``, stitched by placement; within each chain's strip, the
flip-flops behind each clock gate, and those behind none, form runs of their
own. No chain mixes clocks, and no chain ends on a synchronizer's first
stage.

Open limitations
----------------

A pass reinserts every entry, and drains wait while it runs. A reinserted uop
that still waits on an outstanding epoch holds a reinsertion credit and a new
destination tag until it drains again after the pass. When rename's free tags
or the issue queue's reserved entries run out before the pass ends, the pass
stalls until that epoch returns, and no uop drains meanwhile. The reinsertion
credits keep uops without a destination from being lost, but do not remove
this stall. It is listed as an open case in the design review (S-2 and S-5).

A branch in the store cannot mispredict, because its condition waits on a
poisoned source. Its row is dropped when the branch is reinserted, so a normal
core always takes the pass path of a recovery, and the restore path is reached
only when the branch unit reports a branch that is still in the store. The
requirements ask for the checkpoints and their restore, so both are built and
tested, and the question is open in the design review (M-4).

In release 1.0 a pass can wait for ever, also after every epoch has
returned, on tags (design review, B-6 and R-2) and on reinsertion credits
(C-1). Revisions ``slb_liveness`` and ``slb_sqr_liveness`` remove these waits
for a pass whose epochs have all returned, with the record of taken tags,
the previous-tag rule and groups that leave in parts (section Tag liveness).
Groups that leave in parts need two duties of the core that release 1.0
does not ask for: a load that missed retires only after its epoch has
returned, and the issue queue drops a poisoned mark that reads clear while
a pass runs (interface, Groups that leave in parts). Revisions ``slb`` and
``slb_sqr`` keep the faults and are kept only so that release 1.0 can be
rebuilt.

Store-queue index rewrite (revision slb_sqr)
--------------------------------------------

The final RTL drop, revision ``slb_sqr``, renames the memory dependences of
the slice in the way the base renames its register dependences. A store
drains with its store-queue position, and a load with the position of the
store that the core's forwarding predictor names for it (store-queue index
prediction, as in *Ginger: Control Independence Using Tag Rewriting*,
section "SQIP and Store Tag Rewriting"). At reinsertion each store of the
slice takes a new position from a queue that the load-store unit fills, and
each load of the slice whose predicted store was reinserted before it in the
same pass has its index rewritten to that store's new position. The fields
are those that the base carries at full width and ties off, so the pins,
outline, macros and power grid are the base's. The latency of 6 cycles and
the fill and empty times of 256 cycles stay as they are for any mix of stores
in the slice, at a cost in store-queue positions (Position queue below). The
revision is built on the base's frozen floorplan and signed off under its own
configuration with the base's limits.

Fields in the store
~~~~~~~~~~~~~~~~~~~

The drain unit registers ``drain_sq_kind`` and ``drain_sq_index`` with the
rest of each lane and writes them into bits 56:55 and 62:57 of the payload
word, which the base leaves at 0. A pass reads them with the payload word and
registers them in the rename stage. The tag word, the operand word and the
checkpoint rows are unchanged.

Old-to-new table
~~~~~~~~~~~~~~~~

The table has one entry for each of the 64 store-queue positions. An entry
holds a valid bit and a new position, so the table is 448 flip-flops in
``slb_rename``, beside the pass map. A store that leaves the rename stage
writes the entry of the position that it drained with (its old position)
with the position that it takes. A load reads the entry of its predicted
position.

The valid bits are cleared at the end of the first cycle of ``core_reset``
and of the cycle in which a pass starts (cycle 1 of the pass pipeline), so
every pass starts with an empty table. The reset clear takes priority over the
writes of a group that leaves in the same cycle, so the table is empty from
the second cycle of the reset. The position bits have no reset, because they
are only read behind a valid bit. The table is not saved in the checkpoints.
It is only used while a pass runs, and a pass reinserts the whole store, so
no entry outlives the pass that wrote it.

Group rename with positions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rewrite is part of the group rename in cycle 4 of the pass pipeline.

- The stores of the group take the next positions of the position queue in
  lane order, as destinations take the next tags of the free-tag queue.
- A load takes the new position of the latest earlier lane of its group
  that is a store whose old position equals the load's predicted position.
  Without such a lane it takes the table's entry for its predicted position
  when that entry is valid, and otherwise keeps its predicted position.
- The group waits until the position queue holds a position for each of its
  stores, besides a tag for each destination and a reinsertion credit for
  each uop, and then leaves as a whole. In ``slb_sqr_liveness`` it sends the
  lanes that the three cover (section Tag liveness, Groups that leave in
  parts).
- The entry of each store is written at the end of the cycle in which the
  store leaves, so the lanes and groups after it read it.

In the cycle after a mispredict nothing leaves the rename stage, as in the
base, and the group in it loses its lanes younger than the branch. Its store
count is recounted from the lanes that it keeps and registered with them. From
the next cycle the leave test, the queue's read pointer and the returned
credits all use that count, so no position is taken for a dropped store.
Entries that the kill filter drops never reach the rename stage, so they take
no position and write no entry. Entries written by stores younger than the
branch are read only by younger loads, which are killed too, so the table
needs no repair after a mispredict.

Exactness of the rewrite
~~~~~~~~~~~~~~~~~~~~~~~~

A position belongs to one store at a time. The load-store unit keeps a
drained store's position out of use until the store is at the west pins or
killed, and it rewrites its own waiting loads from the old position to the
new one when a store is reinserted (interface document). The stores in the
slice therefore hold distinct positions, and the store that holds a load's
predicted position when the load drains is the only store of the slice with
that position. Reinsertion runs through the whole store in program order, so
when the load is renamed, an earlier lane or the table holds that store's new
position exactly when the store is in the slice and older than the load.

A load whose predicted store is not in the slice, or is younger than the load,
keeps its index. The index still names the predicted store when that store is
older than the load and has not committed. In every other case it must not
name an older store, and two duties of the load-store unit see to that. The
block's queue receives only the ``SQ_FREE_DEPTH`` positions pushed after a
core reset and the old position of each store at the west pins. A position
freed by a commit or a kill goes to the load-store unit's own stores, which
are younger than every uop in the block. A load never drains with a predicted
position that is in the block's queue. A load still in the block that names a
store's old position when that position enters the queue comes later in the
same pass, so the table rewrites it, and a store that later takes the position
is named by no kept index. A kept index therefore names the predicted store, a
store younger than the load, or no store, and the load-store unit finds a
wrong prediction by age alone.

The block does not see the load-store unit's allocations to stores, and
there is no pin on which it could. Holding a drained store's position until
its reinsertion is what makes the old position a unique name, so the table
needs neither an age nor a drain-side record of the stores in the slice.

Position queue
~~~~~~~~~~~~~~

The load-store unit pushes positions on ``free_sq_valid`` and
``free_sq_index`` against credits, and the block returns a credit on
``free_sq_credit`` for each position that it takes. The queue works as the
free-tag queue does. A position pushed in cycle ``n`` is registered beside
rename and can be taken in cycle ``n + 2``. A position taken in cycle ``n``
returns its credit at the pins in cycle ``n + 1``, the cycle in which its
store is at the west pins, and the load-store unit pushes that store's old
position in cycle ``n + 2``, which can be taken from cycle ``n + 4``. The
queue is emptied at the end of the first cycle of ``core_reset``, and the
clear takes priority over a push or a take in that cycle.

The queue holds a fixed pool of positions that the load-store unit lends to
the block. After a core reset it pushes ``SQ_FREE_DEPTH`` free positions.
From then on it pushes only the old position of each store at the west pins,
one for each position taken, so the queue and the round trip always hold
``SQ_FREE_DEPTH`` positions between them. None of them waits on a commit, so
a pass never waits for the core. The core's stores, in the slice or not, use
the other positions.

``SQ_FREE_DEPTH`` is 16, the positions that four stores a cycle keep in the
four-cycle round trip, and the depth of the free-tag queue. In any cycle the
groups of the three cycles before have at most 12 positions on their way back,
so the queue holds at least four and no group waits for positions once the
pool has been pushed after a core reset. A pass keeps four uops a cycle, and a
full store empties in 256 cycles whatever the number and spacing of its
stores.

The cost is in positions. The pool lends 16 of the core's 64 store-queue
positions to the block at all times, with or without a miss, so the core's
own stores, in the slice or not, hold at most 48. A shallower pool leaves more
positions to the core but delays passes whose stores crowd together. With 4,
a pass of 60 stores in groups of one and four in turn waits 3 cycles before
every group after the first, and a full store empties in up to 325 cycles.
The worst cases are:

=========== ============================ ============================
Depth       Positions left to the core   Cycles added, worst case
=========== ============================ ============================
4           60                           69
8           56                           20
16          48                           0
=========== ============================ ============================

Timing
~~~~~~

The branch lanes that the drain sends to rename's checkpoint map and to the
checkpoint rows (the lanes up to a drained branch, and the lanes younger than
it) are registered in the drop from the drain pins, where the base forms them
from the lane registers behind four gates. The values and their cycle are the
same, since a lane register is zero whenever the drain's gated group
registers hold an older group. The path crosses the block from the drain to
rename, and run q01 missed it by 287.8 ps on global-route parasitics after the
tree, where the base missed it by 104.0 ps at the same point and closed it.

The table is read from registers (the stage register that holds the
predicted positions, and the table itself) into the reinsertion output
registers, in parallel with the source rewrite through the pass map.

============================================== ========
Stage in cycle 4                               Budget
============================================== ========
clock to output of stage register and table    60 ps
predecode and 64-to-1 select of 7 bits          300 ps
same-group compare and select                  120 ps
kind select and output register setup          80 ps
============================================== ========

The 560 ps take about half of the 1,150 ps that the cycle leaves after the
40 ps of setup uncertainty and the 5% derate. The loop closes through the
condition on which a group leaves. Its new term compares two registers, the
positions queued and the group's store count, which is registered with the
group's lanes, so it adds no logic level in front of the leave signal. In the
cycle after a mispredict the registered mispredict holds the leave signal low,
as in the base, and the recount of the kept stores is registered for the next
cycle, so the trim adds no level either. The leave signal reaches each entry
through one AND with the entry's write select, which is decoded from the stage
register, so it drives 64 gates rather than 448 flip-flop enables. New
positions are read from the queue by store rank, as tags are, and feed the
table's write data and the output registers.

Area
~~~~

The outline is frozen with the base at a core of 237.60 x 147.69 um
(35,091 um2). The drop must start at no more than 56% in that core, measured
as for the base from synthesized cells and macros.

=========================================== ========== ===========
Item                                        Area (um2) Utilization
=========================================== ========== ===========
macros                                      11,691
base, 51,505 synthesized cells              6,212      51.0%
cells allowed at 56%                        7,960      56.0%
room for the drop                           1,748
=========================================== ========== ===========

=================================================== ========== ==============
Part of the drop                                    Flip-flops Estimate (um2)
=================================================== ========== ==============
old-to-new table, four write and four read ports    448        700
position queue, pointers and credits                about 140  135
fields in the drain, stage and output registers     96         100
fields in the banks' head and skid registers        64         20
store ranks, same-group compare, group wait                    50
total                                               about 750  1,005
=================================================== ========== ==============

The base's synthesis removes the banks' head and skid copies of the fields,
since the base ties them off, and the first estimate left them out.

The estimate rested on a trial synthesis of the table and the position queue
alone with the flow's settings (824 um2 in 6,648 cells, 581 of them
flip-flops), outside the flow, and on the base's cell sizes for the other
registers. The drop's first synthesis, with the flow's own synthesis script on
the patched RTL, replaces it:

=========================== ========== ========== ============
Figure                      Base       Drop       Difference
=========================== ========== ========== ============
synthesized cells           51,527     59,288     +7,761 (15.1%)
flip-flops                  5,969      6,721      +752
cell area (um2)             6,211.9    7,145.3    +933.4
starting utilization        51.0%      53.7%      +2.7 points
=========================== ========== ========== ============

Both columns come from the RTL of this revision's patch and of the base at
the same commit. The cell counts include the 15 macros, and the cell area
excludes them. Most of the difference is in ``slb_rename`` (876 um2 and 656
flip-flops), then the banks' staging registers (64 flip-flops) and the drain
(20 um2 and 32 flip-flops). The budget for the first synthesis was
1,400 um2 (55.0%), which leaves one point for the mapper's buffers and for
logic that timing repair may add, and the drop takes 933 um2 of it. Above
1,748 um2 the drop cannot keep the outline.

In cells, the requirements estimate about 47,000 for the base and about
51,000 with the drop, 8% more. The base alone measures 51,527 synthesized
cells, already above the estimate with the drop. The drop adds 15.1% to the
base's measured count rather than 8%, and the table's four write ports take
most of it. At 59,288 cells the drop revision is about 8,300 cells above the
requirements' estimate with the drop.

Open points of the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stores of the slice keep their old positions until they are reinserted, so the
48 positions outside the pool bound the stores in flight across a miss, where
the 64 would without the buffer. Releasing them at the drain would need a port
on which the block sees the load-store unit's allocations, and the pins are
frozen.

Two rules of the group rename, that an earlier lane of the group wins over
the table and that the latest such lane wins, decide only between stores of
one pass that drained with the same old position. The load-store unit's
duties never allow that, so no bench case reaches them, and they are kept so
that the rename stays defined for any input.

A load whose address is ready does not drain when its predicted store
drains. It waits in the issue queue on the store's position, and the
load-store unit rewrites it when the store is reinserted.

The revision waits for the owner of the load-store unit to approve the
forwarding predictor, together with the duties that the interface gives the
load-store unit and the cost of the pool. The pool lends 16 of the 64
store-queue positions to the block at all times, so the core's own stores
hold at most 48, also when no miss is outstanding. The drop's message model
holds the position queue, the table and the load-store unit's duties, but not
the lanes of a group or the cycle timing of the round trip (protocol models
document).

Tag liveness (revisions slb_liveness and slb_sqr_liveness)
----------------------------------------------------------

In release 1.0 a pass can wait for ever on tags. Rename lends the tag that a
stored writer released to its own writers of other registers, but may not
push it into the block's queue until the writer's pair has been seen,
because the block could give it to an earlier writer of the same register in
the pass, and the stored writer's pair would then rewrite the new owner's
consumers (B-5). When rename's free tags are all held in this way, and the
uops that own the other tags wait on the pass, nothing frees a tag that the
queue may take. The bench case ``liveness.stored_writer_tags`` stops so,
with 127 of 143 entries left (B-6).

Revisions ``slb_liveness`` (the base with the fix, for the first stepping)
and ``slb_sqr_liveness`` (the drop with the fix, for the second stepping)
remove the cause. A held tag that nothing names has no reader, so the pair
of its stored writer is needed by no consumer. Rename may push such a tag,
and the block sends that writer's pair with its new tag as the old one when
it has taken the old tag in the same pass, so that the pair rewrites nothing.
Rename also keeps each writer's previous tag, the tag that its register held
before it, until the writer has completed, so that every reinserted writer
gives a tag back when it completes. A group short of tags or reinsertion
credits sends the lanes that they cover, so that a pass that starts short of
either still moves (Groups that leave in parts below). The interface
document gives the rules (section Tag liveness).

Choice of the fix
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Fix
     - Cost
     - Outcome
   * - Rename keeps one free tag back for each stored writer whose released
       tag it has lent
     - No logic in the block. Rename holds one tag idle for each tag that it
       lends, so release gains the core no tag. With 160 tags the store can
       again not fill with writers (M-5).
     - rejected
   * - Drains are accepted while a pass waits on tags or credits
     - Bank writes beside a held pass, and a slice map and masks that
       survive the pass's end. A consumer drained during the pass names a
       producer that the pass renames later, so the next pass needs the
       earlier pass map. The drained uops' tags are held in turn, so the
       queue gains no tag until their pairs are seen.
     - rejected
   * - The block takes a held tag for a writer of another register
     - A register for each held tag, kept by the block from the drains, and
       a choice of tag by lane inside the one-cycle rename loop. A queue of
       tags that are all held for the next writer's register still waits.
     - rejected
   * - Rename pushes every tag that nothing names, and the block makes the
       pair of a writer whose old tag it has taken harmless
     - A record of 160 bits in the rename unit, a lookup of each lane's old
       tag and one multiplexer in front of each ``reinsert_old_tag``
       register. No pin and no change in the rename loop. Rename may push
       more tags than before, and its holds end earlier.
     - chosen
   * - Rename frees a writer's previous tag only once the writer has
       completed, beside the record
     - No logic in the block. A rename that frees previous tags at
       retirement already does so, and lends every released tag as before.
       A rename that frees a tag at its last read keeps at most one more tag
       for each writer that has not completed, and nothing for a writer
       whose earlier writer of the register drained. A store that rotates
       its writers over every register keeps 31 such tags.
     - chosen
   * - Rename keeps a reserve of four tags for the block, beside the
       record
     - No logic in the block. Rename already pushes a free tag ahead of its
       own allocations whenever it holds a credit, so it hands out a tag only
       with the queue full, and the reserve then holds back nothing
       (protocol models document, section Results).
     - rejected

Record of taken tags
~~~~~~~~~~~~~~~~~~~~

The record holds one bit for each of the ``PHYS_REGS`` tags. Each tag that
the group rename takes from the queue sets its bit at the end of the cycle
in which it is taken, through the same two one-hot groups of four bits
of tag that the poison array uses. A pass start and a core reset clear the
record. In the rename stage each lane's old tag reads its bit through a
multiplexer, and a compare with the new tags of the other lanes that leave
in the same cycle covers a tag taken in that cycle. The result selects the
lane's new tag or its old tag for the ``reinsert_old_tag`` register.

A pair rewrites only the sources that wait at the start of its cycle
(interface, Tag liveness), so a lane of a later group that reads a taken tag
is never rewritten by the pair of the tag's stored writer. The lookup starts
from the stage registers and the compare from the queue head, and both end at the output registers, so the loop through the pass map
keeps its timing. The synthesis of the base with the fix gives 54,360
mapped cells, 2,833 more than the base's 51,527 (5.5%, run l02), 160
of them flip-flops that scan insertion places
in the chains like every other. The fix is too large for an ECO on the
routed base, since its flip-flops change every chain, so each revision is
rebuilt on the base's frozen floorplan, as the drop was.

The message model first deadlocked with the record when a uop renamed after
the drain waited in the issue queue on a stored writer's released tag
(replay ``messages_waiting_consumer``). In that trace rename hands out a tag
that a reinserted uop freed at its retirement before the credit of that
uop's take is back, and the pass then waits for a tag with none left. The
block returns the credit one cycle after the take, before the uop can even
reach the issue queue, so rename holds the credit when the tag is freed and
pushes it ahead of its own allocations. With the credit returned at the
take, as the block's timing gives, the model passes that case and case B-6
at seven tags (protocol models document, decision 23). At the model's sizes
it then passes B-6 without the record as well, so the model no longer shows
that the record is needed. With a rename that frees a previous tag at its
last reference, the model deadlocks on B-6 at five tags (replay
``messages_previous_tag``), and with the previous-tag rule the same size
passes (run ``messages_five_tags``, decision 24). With groups of two it
reaches R-2 at eight tags (replay ``messages_short_pass``, decision 25), and
passes it when groups short of tags leave in parts (run
``messages_leading_lanes``, decision 26). The bench does, with the block's timing: on
release 1.0's RTL the rules that let rename push a held tag once free give
wrong pairs (bench cases ``liveness.taken_earlier_lane``,
``taken_later_lane`` and ``taken_earlier_group``), which the record
removes.

Previous tags
~~~~~~~~~~~~~

The record alone does not end B-6. With it, the directed bench case
``liveness.stored_writer_tags`` stopped on both revisions with 119 of its 143
entries left, the queue empty and every one of the 160 tags named by a
waiting uop, a store entry or the map. The bench's rename had freed the
previous tags of the stored writers as soon as nothing named them, and lent
them, with the tags that the drains released, to writers that waited on the
pass. The pass's first groups took the queue's 16 tags and the 8 that rename
could push, and no completion freed another.

With the rule below the bench's rename keeps those 31 previous tags, so the
case's program holds 31 loads fewer (54 in place of 85) to reach the same
state at the return: the queue full, rename with no free tag but the 28 that
stored writers released, and the writers of r31 taking released tags. The
pass then ends 32 cycles after the return and never waits on a tag. The
case's program with 85 loads and a rename that frees at the last read
(plusarg ``+early_free``) stops as before.

Rename therefore keeps a writer's previous tag until the writer has
completed. The previous tag is the tag that the writer frees at retirement:
the tag that its register held before it or, where its earlier writer of
the register drained, the new tag that rename records from that writer's
lane. Released tags are lent as before. Once the epochs of a pass have all
returned, every reinserted uop can complete and retire, so the writers of
each group free as many tags as the group took, a few cycles later, and
rename pushes them ahead of its own allocations. The number of tags in the
queue and in flight to it therefore stays at the pass's starting level,
whatever rename has lent. A rename that frees previous tags at retirement
keeps them at least as long and meets the rule unchanged.

The rule alone does not cover a pass that starts short of tags (design
review, R-2 and P-1). A pass runs on while an epoch is outstanding, and a uop that
still waits on it when the pass ends drains again. Every writer that the
pass reinserted after that uop keeps the tag that it took: a rename that
frees at retirement cannot free its previous tag until the waiting uop has
completed, and a writer that drains again keeps its previous tag while the
tag that it took is released and named by its consumers or the map, so
rename may lend it but not push it. The next pass then starts with fewer
tags than before, and as each group gives back only what it took, a group
that leaves only as a whole waits for ever at the first group that has more
destinations than the queue holds, because every uop that could free a tag
is younger than that group. One waiting uop at the end of a pass is enough
when the writers after it take the queue's tags. The bench case
``short_start.waiting_uop`` is such a program, with two tags in the queue
after the first pass and a first group of four destinations. Groups that leave in parts close
the case (below).

Groups that leave in parts
~~~~~~~~~~~~~~~~~~~~~~~~~~

A group in the rename stage sends its oldest lanes that the free-tag queue,
the reinsertion credits and, in ``slb_sqr_liveness``, the position queue
cover. A held lane leaves when the tags, the credits and the positions
cover it together with every held lane before it, counting one credit for
each lane, one tag for each destination and one position for each store.
The lanes that leave are dropped from the group, and the rest wait in the
stage and leave in later cycles, each on its own lane number. The group's
store entries are released, and the next group enters the stage, when the
last lane has left, so the lanes of a pass still leave in program order.
The pass ends when its last lane is at the west pins. A group that the
three cover leaves whole, as in release 1.0.

Once every epoch of a pass has returned, the rule lets the oldest held lane
H leave in a bounded time, whatever it waits for. Every uop older than H is
outside the store, and with the two duties of the core below none of them
waits on the pass, so all of them complete and retire. Only the pass takes
tags, credits and positions.

- Tags. Every earlier lane of the pass that took a tag frees a previous tag
  when it retires, and so does the load whose miss H's uop waited on at its
  drain, which is older than H. By the first duty that load retires only
  after its epoch's return is at the east pins, and so after the pass that
  holds H has started, even when another miss kept the epoch outstanding
  after the load's data came back. Rename pushes the freed tags ahead of
  its own allocations, so the queue gets at least one tag more than the
  earlier lanes took.
- Credits. A credit is held by a reinserted uop until its issue-queue entry
  is free. A reinserted uop younger than H can wait on H for ever, but only
  through a source that a pass rewrote to the new tag of a uop reinserted
  before it, since a source that was not poisoned at its drain carried its
  value. That uop is in the store again, so it drained after the last pass
  ended, when the store was empty, and its drain freed its credit. No credit
  is taken between passes. So when the pass starts, a credit is free or the
  uops that hold the credits complete, and H gets one if it is the first
  lane. Otherwise every lane before H took a credit and gives it back when
  it completes.
- Positions. The pool of ``SQ_FREE_DEPTH`` positions returns one position
  for each store at the west pins two cycles later, whatever the core does
  (Position queue above), so positions never hold a pass for long. They are
  counted by lane like the other two, so that a store waits only for its own
  position.

By the second duty, a uop that waits in the issue queue with a poisoned
mark looks its sources up again while ``drain_ready`` is low and drops the
mark once they read clear, so no uop older than H is held until the pass
ends by an epoch that has returned. A uop whose epoch returns in the last
cycles of a pass can still drain as a late drain, but the pass has then
made its last take. A reinserted load that misses again only postpones all
this until its own return. The pass therefore moves at every group, not only
the first, and a group needs one tag and one credit at a time rather than
one for each of its lanes. The stall of S-2 and S-5 remains while an epoch
of the pass is outstanding.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Fix
     - Cost and failing case
     - Outcome
   * - Rename pushes a released tag that only store entries name
     - No logic in the block. It frees the two tags that a store entry
       holds in the message model's replay. In ``short_start.waiting_uop``
       no tag is of that kind. The tags that the stored writers released
       are named by the map, and the 91 tags that store entries name belong
       to loads of epoch 2 that have completed and wait to retire behind
       W.
     - rejected
   * - A group does not leave when it would leave fewer than four tags in
       the queue while an epoch is outstanding
     - Four tags withheld from the core while misses are outstanding, and
       one more compare beside ``fire``. A reinserted load that misses
       again is reported on ``miss_`` only after its L2 lookup, and in a
       pass with no epoch outstanding the groups behind it take the
       queue's tags meanwhile, as the writers after W do in
       ``short_start.waiting_uop``. With W's second source such a load,
       the next pass starts with W's group of four at the head and the
       tag that the load's retirement frees.
     - rejected
   * - As above in every pass
     - The next pass's first group needs the reserve itself and never
       leaves. Letting the first group of a pass use it fails on P-2,
       where the second group is short, and the block cannot tell which
       group holds the oldest uop.
     - rejected
   * - Groups leave in parts when short of tags, and wait for a credit for
       every lane still held
     - Fails on C-1. The consumers of a producer that drained again hold
       13 of the 16 credits, and the group of the producer needs four.
     - rejected
   * - Groups leave in parts when short of tags, credits or positions
     - No tag or credit withheld. Where a pass used to wait for ever, each
       lane past the queue's tags waits for the retirement of a lane before
       it, and each lane past the credits for the completion of one. The
       reinsertion bus carries a group's later lanes on their own lane
       numbers. The core must hold a missed load's retirement until its
       epoch returns and look marked sources up again during a pass.
     - chosen

In the rename stage the change is confined to the group's lane mask and its
counts. A lane leaves when the queue count is at least its destination rank
plus its own destination, the credit count is above its lane rank and, in
the drop, the position count is at least its store rank plus its own store.
The lanes that leave replace ``fire`` at the pass map's write enables, the
output registers, the pop counts of the two queues, the credit count, the
old-to-new table's write enables and the old-tag compare of the record of
taken tags. That compare is masked by the lanes that leave, so a lane's old
tag matches only the new tag of another lane that leaves in the same cycle.
A held lane reads the queue slot of its rank whether or not that slot holds
a tag, and an unmasked compare with such a stale read would give a leaving
lane a pair that rewrites nothing (design review, L-3).

When part of a group leaves, the lane mask and the counts of uops,
destinations and, in the drop, stores are written with the lanes left. The
ranks are counted over the lanes still held, so the oldest held lane with a
destination reads the queue's head in the next cycle, and the oldest held
store the head of the position queue. The earlier-lane bypass and the
drop's load rewrite read only the lanes still held, and the lanes that have
left are already in the pass map, the old-to-new table and the record of
taken tags. ``fire`` means that the last lane leaves, with the same compare
as in release 1.0, so the store's pass pointer and bank reads keep their
timing. Packing the later lanes down to lane 0 would instead put a
multiplexer of up to four inputs in front of each of the 159 bits of every
output lane, about 950 cells, so the lanes keep their numbers. The change
adds no flip-flop. It costs 70 mapped cells in ``slb_liveness`` (54,430 with
the macros in the synthesis of run l04) and 75 in ``slb_sqr_liveness``
(62,124, run s05).

The message model passes case R-2 with groups that leave in parts and stops
without them (runs ``messages_leading_lanes`` and ``messages_short_pass``,
protocol models document, decision 26). It has groups of two and two
credits, and it does not reach the waits of L-1 and L-2 at a size that fits
its limit (decisions 28 and 29). The bench's directed cases are the tests
for groups of four: ``short_start.waiting_uop`` (R-2),
``lanes.tags_waiting_writer`` (R-2 with tags lent to younger writers),
``lanes.credits_redrained`` (C-1), ``lanes.held_ranks`` (L-6) and
``lanes.stale_slot`` (L-3), all in run ``test=liveness``.
