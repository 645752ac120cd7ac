Slice buffer integration guide
==============================

The slice buffer ``slb`` is a hard block of one integer core, built in ASAP7
for 800 MHz at the SS corner (0.63 V, 100 C). It is 239.76 x 149.85 um and
contains 15 fakeram macros. It is delivered in two revisions with the same
outline, pins, macro placement and power grid: the base ``slb`` and the drop
``slb_sqr``, which adds the store-queue index rewrite. The ports and their
protocol are given in the interface document, and the design behind them in
the specification.

Views
-----

``make signoff`` builds every view of the base in ``build/slb/`` (make's
``BUILD``), and ``make sqr-gds sqr-views`` builds the drop's in
``build/sqr/`` under the same names. Both revisions name their cell ``slb``.

============================== ========================================== =================
View                           File                                       Target
============================== ========================================== =================
layout                         ``7_final.gds``                            ``make gds``
abstract                       ``views/slb.lef``                          ``make views``
timing models                  ``views/slb_<corner>.lib`` (SS, TT, FF)    ``make views``
netlist                        ``views/slb.v``                            ``make views``
parasitics                     ``views/slb_<corner>.spef`` (SS, TT, FF)   ``make views``
constraints, mode ``func``     ``views/slb_func.sdc``                     ``make final``
constraints for the models     ``views/slb_func_model.sdc``               ``make final``
constraints, mode ``shift``    ``views/slb_shift.sdc``                    ``make views``
============================== ========================================== =================

Each timing model is written in an OpenROAD session that loads its own corner
alone, because a session with several corners gave the fast model the slow
clock-to-output times. The models are read from the functional constraints
without ``set_driving_cell``, since a driving cell on the clock port would be
counted into every arc. The clocks are propagated with a source latency of 0,
so every arc counts from the clock pin and includes the clock tree. The
models cover mode ``func`` only, and mode ``shift`` is given by its SDC.

The kit has one set of extraction rules, so the three SPEF files hold the
same extraction, which all three models read. The netlist has no filler or tap
cells. The fakeram macros have no layout in the kit and are empty cells in the
GDS. Their one typical timing view is read at every corner with a 10% derate,
so the macro arcs of all three models are estimates. The abstract covers every
layer that the block uses (M1 to M9) over the whole outline apart from the
pins, so no chip-level wire crosses the block.

Outline and pins
----------------

The die is 239.76 x 149.85 um (35,928 um2), and the core sits 1.08 um inside
each edge. The edges below are for the block placed in R0. Every signal pin
lies on the die edge, on the kit's routing tracks counted from the block's
origin, so the origin must lie on the chip's track grid. Spans are pin
positions along the edge from the origin (x on the north and south edges, y on
the west and east edges), read from the base's floorplan database of run r12.

====== ====================================================== ===== ======== =================
Edge   Ports                                                  Pins  Layers   Span (um)
====== ====================================================== ===== ======== =================
north  ``drain_*`` except ``drain_sq_*``                      665   M5, M7   96.19 to 140.83
north  ``drain_sq_kind``, ``drain_sq_index``                  32    M5       189.12 to 192.12
north  ``lookup_*``                                           88    M7       200.70 to 211.87
west   ``reinsert_*``, ``release_*``                          711   M4, M6   46.46 to 96.42
west   ``allocate_*``, ``free_valid``, ``free_tag``,          80    M4       82.37 to 89.98
       ``free_credit``, ``free_sq_credit``
west   ``free_sq_valid``, ``free_sq_index``                   28    M4       144.96 to 147.58
east   ``miss_*``                                             25    M4       73.73 to 76.06
south  ``scan_in``                                            17    M5       2.21 to 3.77
south  ``core_clk``                                           1     M5       119.86
south  ``core_reset``, ``ring_clk``, ``ring_reset``,          93    M7       113.92 to 125.73
       ``ring_in_*``, ``ring_out_*``, ``mispredict_*``,
       ``scan_enable``, ``scan_out``
====== ====================================================== ===== ======== =================

The store-queue pins ``drain_sq_*`` and ``free_sq_valid``, ``free_sq_index``
sit apart from the rest of their buses, because the base reads none of them
and the pin placer was free to put them anywhere in their edge's region. They are
frozen with the outline, so the drop uses them where they are.

The block was timed with a ``BUFx2_ASAP7_75t_R`` driving every input and
10 fF on every output. A weaker driver or a heavier load must be timed again
at the chip level.

Clocks
------

========== ======== ============================== ====================================================
Clock      Period   Pin                            Sinks in the base
========== ======== ============================== ====================================================
core_clk   1.25 ns  south edge, x 119.87 um, M5    5,925 flip-flops, 11 clock gates, 15 macros
ring_clk   10 ns    south edge, x 124.69 um, M7    44 flip-flops of the ring node
========== ======== ============================== ====================================================

The two clocks are asynchronous and meet only in the ring node, through
two-stage synchronizers. Both were closed with 40 ps of setup and 10 ps of
hold uncertainty and a 5% derate. The figures below are read on the final
database with extracted parasitics of run r13. The insertion delays are mean
arrivals at the registers. Port registers are those next to a non-scan port,
and the port figures are the sign-off command's port-register skew and the
largest distance of a port register's arrival from the mean over SS, TT and
FF (``scripts/clock_figures.tcl``).

======================================== ===================== =========================
Figure                                   Budget                Measured
======================================== ===================== =========================
``core_clk`` insertion delay, mean       450 ps at SS          355.9 ps SS, 258.5 TT,
                                                               203.5 FF
``core_clk`` register spread, SS         100 ps                86.3 ps
port-register skew (sign-off)            62.5 ps (limit)       53.1 ps
port registers from the mean             50 ps                 49.7 ps (FF)
clock pin slew, TT                       60 ps (limit)         45.7 ps
``ring_clk`` insertion delay, mean                             84.5 ps SS, 60.4 TT,
                                                               47.1 FF
======================================== ===================== =========================

Hold inside the block meets by 3.8 ps at FF (from the drain's lane registers
into bank 1's tag macro). Flat timing at the chip level can read a few ps
less than the block's own views, so the top should time the block flat, or
keep that margin when it balances its clock to the block's insertion delay.

Port budgets
------------

An input budget is the time outside the block from the clock edge to the pin,
and an output budget is the time outside from the pin to the next edge. Both
count from the mean clock arrival at the block's registers, and the block's
constraints set them against the clock pin of the register nearest that mean
(``-reference_pin``). The chip level therefore adds the insertion delay above
when it budgets from the ``core_clk`` pin.

=============== =============================================== ========== ===========
Unit            Ports                                           Input      Output
=============== =============================================== ========== ===========
issue queue     ``drain_*``                                     500 ps
issue queue     ``lookup_tag``                                  440 ps
issue queue     ``lookup_poisoned``, ``lookup_epoch``                      375 ps
rename          ``reinsert_*`` outputs                                     560 ps
rename          ``release_*``                                              500 ps
rename          ``allocate_*``, ``free_*`` inputs               440 ps
rename          ``free_credit``, ``free_sq_credit``                        500 ps
load unit       ``miss_*``                                      625 ps
branch unit     ``mispredict_*``                                560 ps
other           ``drain_ready``, ``reinsert_credit``,           625 ps     625 ps
                ``core_reset``, scan ports in ``func``
register ring   ``ring_*``, ``scan_in[16]``, ``scan_out[16]``   5 ns       5 ns
scan, shift     ``scan_*``                                      5 ns       5 ns
other, shift    every other port                                4 ns       4 ns
=============== =============================================== ========== ===========

The lookup is combinational from ``lookup_tag`` to ``lookup_poisoned`` and
``lookup_epoch``, so the block's share of the cycle is the 395 ps left by the
issue queue's 440 and 375 ps and 40 ps of uncertainty. Every other output
comes straight from a register.

Resets
------

Both resets are active high and synchronous to their own clocks, and each must
last at least two cycles of its clock. Either may be asserted alone, also in
mid-traffic, and no port accepts a transfer while the logic behind it is in
reset (interface document, section Resets). Both reach the flip-flops through
their data inputs, so they need no test control.

================ ========== ====================================================
Reset            Clock      Effect
================ ========== ====================================================
``core_reset``   core_clk   Empties the store and the free-tag queue, clears
                            the poison bits and epochs, invalidates the
                            checkpoints and restores the credits.
                            ``drain_ready``, ``reinsert_valid``,
                            ``release_valid`` and ``free_credit`` are 0 from
                            its second cycle, and lookups read clear from its
                            third. Transfers are accepted from the first cycle
                            after it falls, and ``drain_ready`` rises in the
                            second. The ring node and its settings are kept.
``ring_reset``   ring_clk   Returns the ring registers to their reset values and
                            holds ``ring_out_valid`` at 0. It is synchronized
                            into core_clk, where the copies of ``CONTROL`` and
                            ``WATERMARK`` take their reset values. The core
                            keeps running.
================ ========== ====================================================

Power
-----

The supply pins ``VDD`` and ``VSS`` are 28 M9 straps each, 1.6 um wide, over
the full height of the core (y 1.07 to 148.78 um). They alternate at a pitch
of 8.64 um from ``VSS`` at x 3.24 um and ``VDD`` at x 5.24 um.

The block is assumed to be fed from flip-chip bumps above it, on a 50 um grid
for each rail. The ``VDD`` bumps are at x = 12.5 + 50i and y = 12.5 + 50j um
from the block's origin, and the ``VSS`` bumps 25 um further in both
directions, 15 on each rail. Each bump's 16 um pad ties to the M9 straps of
its rail under it, and the pads of the ``VSS`` column at x 237.5 um reach
5.7 um past the east edge.

Static IR drop is held within 3% on each rail. The block takes 2.5% (17.5 mV)
from the pads to the cells, with 1.5 mW added for each macro, and the chip
level keeps 0.5% (3.5 mV) for the bumps, the package and its own wiring. A
bump map that differs from the one above must be checked again against the
block's 2.5%.

Scan
----

Every flip-flop is scanned, and there is no test-mode port. In mode
``shift`` (``scan_enable`` high) every flip-flop is on one of 17 chains,
shifted at 10 ns on both clocks. Capture uses mode ``func``, in which
``scan_enable`` must be held low. ``scan_enable`` is also the test enable of
the clock gates, so they are open while shifting.

In revisions ``slb_liveness`` and ``slb_sqr_liveness`` mode ``shift`` times
``scan_enable`` into the SE pin of every scan flip-flop and the test enable of
every clock gate, at SS, TT and FF. Its budget is that of the scan inputs: it
may change from the mean core_clk arrival at the registers and must be
stable 5 ns after it, with both clocks at 10 ns, so it changes only in shift
cycles. In release 1.0 the shift constraints hold it high by case analysis,
and neither mode times it.

=============== === ====== =========================================================
Port            Dir Width  Use
=============== === ====== =========================================================
``scan_enable`` in  1      shift when high
``scan_in``     in  17     chain inputs, chains 0 to 15 on core_clk, 16 on ring_clk
``scan_out``    out 17     chain outputs, in the same order
=============== === ====== =========================================================

No chain mixes clocks. Chains are stitched by placement, so their length,
order and inversion differ between runs and revisions, and each build lists
them in ``reports/scan_chains.txt``. In the base, run r12 stitched 16 chains
of 370 or 371 flip-flops on core_clk and one of 44 on ring_clk.

Duties of the core
------------------

The block relies on the units around it for the following, each given in
full in the interface document.

- The issue queue drains in program order, only uops with a poisoned source,
  at most one branch a cycle and nothing in the cycle of a mispredict. It
  returns reinsertion credits and rewrites waiting sources from each
  reinserted uop's old tag to its new one (sections Drain and Reinsertion).
- Rename reports every tag that it hands out on ``allocate_``, reuses no
  released tag that is still named, and pushes free tags ahead of its own
  allocations (section Free-tag queue).
- The load unit sends no miss on an epoch in the cycle in which that epoch
  returns (section Poison lookup).
- The branch unit sends no mispredict in the four cycles after another, and
  the core squashes younger uops at the west pins in the cycle of a
  mispredict and the one after (section Recovery).
- The core keeps fewer than 2,048 uops between its oldest and youngest in
  flight (section Conventions).
- In ``slb_liveness`` and ``slb_sqr_liveness``, rename keeps each writer's
  previous tag until the writer has completed, a load that missed retires
  only after its epoch's return, and while ``drain_ready`` is low the issue
  queue looks marked sources up again and drops the marks that read clear.
  The core takes the later lanes of a group on their own lane numbers
  (sections Tag liveness and Groups that leave in parts).

Revisions
---------

The drop ``slb_sqr`` is built on the base's floorplan database, and its
netlist, parasitics and timing models are its own. It differs from the base
only on the store-queue ports, whose transfers are given in the interface
document, section Store-queue fields, and the rewrite behind them in the
specification, section Store-queue index rewrite.

=========================================== ============ ============
Item                                        ``slb``      ``slb_sqr``
=========================================== ============ ============
``drain_sq_*``, ``free_sq_valid``,          ignored      read
``free_sq_index``
``reinsert_sq_*``, ``free_sq_credit``       0            driven
store-queue positions lent to the block     none         16 of 64
core_clk insertion delay at SS, TT, FF      355.9,       385.8,
(ps, mean register arrival)                 258.5, 203.5 285.4, 228.4
port-register skew (ps, sign-off)           53.1         58.8
hold at FF (ps)                             +3.8         +5.4
=========================================== ============ ============

The base's figures are run r14's and the drop's run q06's. Both meet every
sign-off limit; the drop's port registers lie 58.8 ps from the mean at SS,
within the 62.5 ps limit but over the plan's 50 ps. A top
level that balances to the base's insertion delay sees the drop's clock
about 30 ps later at SS.

A load-store unit that works with the base holds no position credits. With the
drop it lends the block a pool of ``SQ_FREE_DEPTH`` (16) positions, so the
core's own stores hold at most 48, and it has these duties (section Position
queue):

- a drained store keeps its position until it is at the west pins or killed;
- in the cycle in which a store is at the west pins, every waiting load and
  store map entry that names its old position is rewritten to the new one,
  and the old position is pushed into the block in the next cycle with the
  returned credit, and no other position is ever pushed;
- after a core reset the pool is pushed, and no load drains with a predicted
  position (kind 2) until it has been;
- no load drains with kind 2 and a position that is in the block's queue,
  and the issue queue never sends kind 3;
- stores younger than a mispredicted branch that are at the west pins in the
  cycle of the mispredict or the one after are squashed, and their old
  positions are pushed as for any store.
