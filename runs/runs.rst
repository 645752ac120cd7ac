Runs
====

Each row is one run of the flow on the full-size design, at 1.25 ns with scan
flip-flops, clock gates, 5% derates and 40 ps of setup uncertainty. Slack is
at SS with estimated parasitics after placement. The records below the table
give the cause and the fix of each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - r01
     - eb37458
     - placement
     - -80.7
     - -21,744.5
     - not run
     - not run
     - not run
     - 18,798 (with macros)
     - 58,801
   * - r02
     - 3883a7a
     - placement
     - -67.5
     - -699.9
     - not run
     - not run
     - not run
     - 19,092 (with macros)
     - 60,816
   * - r03
     - 3883a7a
     - global route
     - -1,393.4
     - -393,423.6
     - not run
     - 5,657
     - not run
     - 19,068 (with macros)
     - 60,800
   * - r04
     - b384683
     - global route
     - -170.0
     - -93,124.5
     - not run
     - 0
     - not run
     - 19,255 (with macros)
     - 58,312
   * - r05
     - 2e020b5
     - placement
     - +1.0
     - 0.0
     - not run
     - not run
     - not run
     - 19,252 (with macros)
     - 58,633
   * - r05
     - 2e020b5
     - global route
     - -77.8
     - -4,867.0
     - not run
     - 0
     - not run
     - 19,252 (with macros)
     - 58,633
   * - r06
     - 86abe5a
     - placement
     - -2.5
     - -3.7
     - not run
     - not run
     - not run
     - 19,296 (with macros)
     - 58,828
   * - r06
     - 86abe5a
     - global route
     - -78.6
     - -4,742.3
     - not run
     - 0
     - not run
     - 19,296 (with macros)
     - 58,828
   * - r07
     - 92993dc
     - GDS, whole sign-off
     - -78.6
     - -8,110.7
     - -2.5
     - 0
     - 0
     - 19,924 (with macros)
     - 63,088
   * - r08
     - a639a4b
     - global route, repaired
     - -55.3
     - -743.5
     - -7.1
     - 0
     - not run
     - 19,839 (with macros)
     - 61,472
   * - r09
     - 359fcce
     - GDS, whole sign-off
     - -88.7
     - -12,770
     - -70.3
     - 0
     - 0
     - 19,303 (with macros)
     - 56,745
   * - r10
     - 2755047
     - GDS, whole sign-off
     - +2.5
     - 0.0
     - -32.0
     - 0
     - 0
     - 19,239 (with macros)
     - 55,794
   * - r11
     - 40bfb78, ECO of 2c9cd48
     - GDS, timing sign-off
     - +0.45
     - 0.0
     - +10.0
     - 0
     - 0 (router)
     - 19,963 (with macros)
     - 59,068
   * - r12
     - 8cc01c4
     - GDS, whole sign-off
     - +6.2
     - 0.0
     - -21.9
     - 0
     - 0
     - 20,158 (with macros)
     - 65,333
   * - r13
     - ef361b7, from the ECO on r12's routed database
     - GDS, whole sign-off
     - +7.4
     - 0.0
     - +3.8
     - 0
     - 0
     - 20,359 (with macros)
     - 65,487
   * - q01 (drop)
     - 07fef35
     - tree; global route stopped
     - -73.7 (tree, estimated)
     - -8,766.7
     - -50.7
     - not run
     - not run
     - 20,132 (with macros, placed)
     - 64,186 (placed)

r01: first placement at 192 registers
-------------------------------------

The first synthesis gave 52,085 cells (17,394 um2 with the macros), and the
die was sized for 51% at 238.5 x 149.0 um. Placement reported three classes of
failing path:

::

  Startpoint: lookup_tag[46] (input port clocked by core_clk)
  Endpoint: lookup_poisoned[5] (output port clocked by core_clk)
                               -80.7   slack (VIOLATED)
  Startpoint: u_checkpoint.u_row0.u_macro
  Endpoint: u_store.head[10]$_SDFFE_PP0P_
                               -78.8   slack (VIOLATED)
  Startpoint: core_reset (input port clocked by core_clk)
  Endpoint: u_poison.epoch[80]$_SDFF_PP0_
                               -62.6   slack (VIOLATED)

The checkpoint row went from the macros on the west edge through the age
compare to the store pointers on the east side in one cycle. The reset pin,
with its 625 ps budget, reached all 576 poison flip-flops. Both were fixed in
the RTL: the row is registered before the restore, and the poison array is
wiped by a registered reset as its lowest-priority clear. The lookup paths ran
through LVT repair buffers, which the SLVT swap left alone.

.. image:: r01_place.png
   :width: 600

r02: registered restore and poison wipe
---------------------------------------

With those two changes the synthesis grew to 53,401 cells, and TNS fell from
-21.7 ns to -0.7 ns. The checkpoint path is gone from the list. What remains is
the lookup (16 paths, -67.5 ps worst) and two reset paths through the drain
acceptance (-11.8 ps):

::

  Startpoint: lookup_tag[0] (input port clocked by core_clk)
  Endpoint: lookup_poisoned[0] (output port clocked by core_clk)
    440.0  440.0 v input external delay
     24.6  473.8 v input6685/Y (BUFx12f_ASAP7_75t_L)
     35.2  597.7 ^ place18956/Y (BUFx6f_ASAP7_75t_L)
     59.6  687.9 ^ place18953/Y (BUFx2_ASAP7_75t_L)
     35.7  732.7 ^ u_poison.cell14267/Y (OA33x2_ASAP7_75t_L)
     36.0  901.6 v output6802/Y (BUFx6f_ASAP7_75t_L)
                             -67.5   slack (VIOLATED)

Half of the lookup budget goes into distributing the predecoded tag over the
576 flip-flops of the array, and several of the cells on that path are still
LVT. The reset pin was taken off the drain acceptance, since a group taken in
the first reset cycle is wiped by the second. The number of registers tracked
was lowered from 192 to 160, within the accepted range, which both brings the
size nearer the planned 47,000 cells (50,351 synthesized) and shortens every
lookup tree.

.. image:: r02_place.png
   :width: 600

r03: global route of the checkpoint column
------------------------------------------

The flow of that time placed the three checkpoint macros in one column
between rename and the banks, at 192 registers. Global routing ran its 50
extra rounds for 75 minutes and ended with overflow:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M4              646375        241118           37.30%            22 /  3 / 1204
  M6              621469        285108           45.88%            13 /  2 / 1766
  Total          4107924       1676548           40.81%            51 / 50 / 5657

The overflow sat over the checkpoint column, whose macros block M2 to M4, so
every bus between rename and the banks crossed on M6, and inside the lookup
fence. The worst path after global route ran from the rename stage's free-tag
queue into the poison decoders on the east side (-1,393 ps), since the take of
a free tag cleared its poison in the same cycle. The back-end scripts, run on
this placement, stopped at an overflow of 24,392.

Fixes: the poison of a free tag is cleared one cycle after rename pushes it,
from a register beside the array; the checkpoint rows are placed where their
fields are used (row 0 with the poison vector and tail in the south-east
corner, rows 1 and 2 with the slice map and masks at the bottom and top of the
west column), which leaves the middle band of the west side free for the
buses between rename and the banks.

.. image:: r03_grt.png
   :width: 600

r04: checkpoint rows split, 160 registers
-----------------------------------------

The RTL of commit 2100b18 (54,220 synthesized cells, 51.0% starting
utilization in a 240.2 x 150.4 um die) with the floorplan of b384683. Global
routing finished in 1 minute 43 seconds with no overflow:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              642858        223946           34.84%             0 /  0 /  0
  M6              626591        160723           25.65%             0 /  0 /  0
  Total          4143760       1126558           27.19%             0 /  0 /  0

The lookup path reads -39.1 ps after placement and -42.4 ps after global
route. What fails now is timing that the congestion had hidden:

::

  Startpoint: miss_epoch[1] (input port clocked by core_clk)
  Endpoint: u_drain.drain_ready$_SDFF_PP0_
                               -170.0   slack (VIOLATED)
  Startpoint: scan_enable (input port clocked by core_clk)
  Endpoint: u_rename.reinsert_operand[163]$_DFF_P_
                               -124.8   slack (VIOLATED)

The late-drain test took the miss pins on the east edge across the block into
``drain_ready``. It is now registered before it requests a pass. The scan
enable reached 5,646 scan muxes from a 625 ps input, although it is held low
in functional operation; the functional constraints now hold it there by case
analysis, and shift mode times it at 10 ns.

.. image:: r04_place.png
   :width: 600

r05: late-drain test registered, scan enable held in func
---------------------------------------------------------

54,210 synthesized cells in a 240.6 x 150.1 um die at 51.0% starting
utilization. After placement every path meets 1.25 ns at SS with estimated
parasitics (WNS +1.0 ps, TNS 0), and the lookup path has +4.8 ps. SLVT is
3.0% of 58,633 placed cells. Global routing has no overflow, and with its
parasitics the worst paths are:

::

  Startpoint: u_checkpoint.restore_valid$_SDFF_PP0_
  Endpoint: u_store.head[9]$_SDFFE_PP0P_
                               -77.8   slack (VIOLATED)
  Startpoint: allocate_tag[..] (input port clocked by core_clk)
  Endpoint: u_rename.masks[..]
                               -63.8   slack (VIOLATED)
  Startpoint: lookup_tag[..] (input port clocked by core_clk)
  Endpoint: lookup_poisoned[..] (output port clocked by core_clk)
                               -9.9    slack (VIOLATED)

The restore strobe drives about 700 loads across the block, from the
checkpoint's west rows to the store pointers on the east side, through a
slew of 414 ps. The allocation tags were compared against the whole slice map
straight from the west pins; they are now registered first (the entry of a
reallocated tag is dropped one cycle later). The restore strobe's fan-out and
the last 10 ps of the lookup are open for the next run.

.. image:: r05_place.png
   :width: 600

r06: registered allocations
---------------------------

54,204 synthesized cells. The registered allocations took the slice map
compare off the list, and the lookup path reads +7.4 ps placed and -0.7 ps
after global route. Placement results move by about 30 ps from run to run, so
r05 and r06 agree within that. With global-route parasitics the worst
endpoints are:

::

  u_checkpoint.restore_valid  -> u_store.head[..]               -78.6
  u_rename.lanes[..]          -> u_store.bank_enable.offset     -57.1
  u_rename.lanes[..]          -> u_store.pointer[..]            -54.5
  drain_valid[..] (input)     -> u_poison.epoch[..]             -53.3
  core_reset (input)          -> u_poison / u_store             -42.2

Causes, for the next run. The restore decision fans out to about 70 loads
through a 100 ps wire stage and then runs through about 20 levels of the head
pointer's carry and compare; both head values can be computed ahead of the
decision. The rename stage's stall decision feeds the pass pointers' carry
chain in the same cycle. The drain and allocation pins set and clear the poison
array in their own cycle, from the north and the west edge, by the interface's
promise that the next cycle's lookup sees them; the west pins travel about
200 um. No repair runs after global routing yet, and about 75 ps is lost
between the placement estimate and global-route parasitics.

.. image:: r06_grt.png
   :width: 600

r07: first pass to GDS and the whole sign-off
---------------------------------------------

The RTL of r06 (commit 92993dc) was taken through every stage: scan
stitching, the clock tree with setup and hold repair, global routing with
repair, detailed routing, extraction, the GDS and the hand-off views. The flow
was that of commit 406b244 without the scan-enable tree, the SLVT setup repair
and the margin after the tree, and with the fillers of commit 0e96312. The
table from here on gives hold at FF and the routed figures after extraction.

=============================== ========== ============ =========
Stage                           WNS (ps)   TNS (ps)     Hold (ps)
=============================== ========== ============ =========
placed                          -0.3       -0.5         not run
scan stitched                   -17.5      -214.3       not run
clock tree, before repair       -112.3     -9,306.0     -89.3
clock tree, repaired            -43.4      -2,385.1     +7.0
global route, before repair     -121.7     -14,300.1    -33.1
global route, repaired          -79.4      -1,601.6     -3.4
routed and extracted            -78.6      -8,110.7     -2.5
=============================== ========== ============ =========

Hold repair after the tree added 7,193 buffers. The worst endpoints were
scan inputs, and the register arrivals spread by 111 ps at SS across the
clock-gate branches. Detailed routing ended with no violation
after 49 minutes on eight threads. The first attempt then stopped at filler
placement:

::

  [ERROR DPL-0050] No fillers found for RVTN.

The eleven clock gates are RVT, and only LVT fillers were offered. Fillers of
every threshold voltage are now placed, and the routed database is saved
before the filler step.

The whole sign-off (``signoff run``, both modes, SS, TT and FF) passed
placement, macros, grid, routing, antennas, DRC (no marker beyond the stock
cells' 44,617), LVS, equivalence, gate-level simulation, crossings, power
(70.7 mW, of which 56.9 mW in the macros, the specification's 1.5 mW each
included) and IR drop (1.52%, 10.6 mV). It failed on:

- setup at SS, -78.6 ps, 323 endpoints, on the path classes of r06, which the
  RTL of commit a639a4b shortens;
- hold at FF, -2.5 ps on four endpoints into a macro and the rename stage;
- port skew at SS, 72.6 ps against 62.5 ps, on 22 of 2,525 port registers,
  all in the drain's gated branch;
- slew in both modes on every scan-enable pin (85 ns), because case analysis
  kept repair off the enable net, and one capacitance 0.7 fF over its limit;
- structure: the 36 tied-off and 60 unread store-queue ports of the drop,
  now listed with their reason.

Worst endpoints of each mode and corner are in ``r07_paths.txt``, written by
``scripts/path_excerpt.py`` from the run's timing reports.

.. image:: r07_route.png
   :width: 600

r08: the frozen RTL
-------------------

The RTL of commit a639a4b computes the store's head, pointer and occupancy
for every outcome from registers, registers rename's counts beside its lanes,
and sends the poison sets as predecoded halves. It gave 51,520 synthesized
cells (r07: 54,336). The flow was that of commit 0e96312, with setup repair
after the tree allowed SLVT and a 40 ps margin, and the scan enable buffered.

=============================== ========== ============ =========
Stage                           WNS (ps)   TNS (ps)     Hold (ps)
=============================== ========== ============ =========
placed                          -1.1       -1.3         not run
scan stitched                   -4.9       -38.5        not run
clock tree, before repair       -46.6      -9,319.4     -59.1
clock tree, repaired            -7.1       -27.3        +7.7
global route, setup repaired    +0.7       0.0          -60.8
global route, hold repaired     -55.3      -743.5       -7.1
=============================== ========== ============ =========

The r06 path classes are gone: setup repair with global-route parasitics
took the design from -139.6 ps (the checkpoint row write, a weak gate with 28
loads) to +0.7 ps. Hold then read -60.8 ps at FF on 1,474 endpoints, where
the tree stage had left +7.7 ps with estimated parasitics. The likely cause is
the clock nets' global-route parasitics, which move the clock-gate branches
apart. Three global routes followed:

- incremental, after the hold repair: 58 minutes of maze routing, then
  ``[ERROR GRT-0232] Routing congestion too high``;
- whole, with a quarter of each layer kept back: overflow 68 (``GRT-0704 Try
  reduce the layer adjustment from 25% to 11%``);
- whole, with 15% kept back (commit 0a1908e, restarted from the repaired
  database): overflow 0, setup -55.3 ps, hold -7.1 ps.

The new worst path runs from ``miss_epoch[2]`` to ``u_drain.stale_drain``
through seven hold buffers that the repairs at the tree and at global route
placed on a path shared with a short one into the same register. Detailed routing with 15% kept back converged slowly, at 936
violations after ten iterations and 68 minutes (r07: none after 49 minutes),
and the run was stopped there, without extraction, GDS or sign-off. The
picture is r08's placement.

Cause and next step. Both the hold buffers on setup paths and r07's port
skew come from the spread of the clock tree. After the tree (estimated
parasitics, SS) the register arrivals of r08 spread over 107 ps around a mean
of 364.7 ps:

============== ======= ========== ========= =========
Unit           Sinks   Mean (ps)  Min (ps)  Max (ps)
============== ======= ========== ========= =========
u_rename       2,144   357.5      302.9     391.5
u_drain        952     379.9      335.6     404.8
u_checkpoint   740     374.2      348.4     409.2
u_poison       677     368.2      341.0     409.9
u_bank0..3     4 x 302 349 to 364 320.4     406.4
============== ======= ========== ========= =========

The gated branches (r07: the drain's, 72 ps after the mean at SS) are among
the late ones. The next run balances the tree and its gated branches at the
tree stage, repairs hold there with the clock nets' global-route
parasitics, and keeps a quarter of each layer back again.

.. image:: r08_place.png
   :width: 600

r09: the tree balanced on global-route parasitics
--------------------------------------------------

The RTL of r08 (commit a639a4b) with the flow of commit 359fcce, built by
``make signoff`` in a clean checkout of that commit, on eight threads. The
tree stage routes the design globally once the tree is built and balances it
on those parasitics (``flow/balance.tcl``): a late clock gate is hung one
level higher, an early gate or leaf gets a clock buffer in front, and each
macro is hung higher until it is clocked 25 ps ahead of the registers' mean
at SS. The tree stage no longer repairs; the groute stage repairs setup and
hold once, on its own routes, and routes again with a quarter of each layer
kept back.

=============================== ========== ============ =========
Stage                           WNS (ps)   TNS (ps)     Hold (ps)
=============================== ========== ============ =========
clock tree, estimated           -46.6      -9,319.4     -59.1
clock tree, global-route        -173.5     -38,465.9    -91.2
global route, setup repaired    +0.0       0.0          not read
global route, hold repaired     -69.7      -6,119.7     -79.0
routed and extracted (flow)     -87.8      -12,445.0    -70.3
sign-off                        -88.7      -12,770      -70.3
=============================== ========== ============ =========

The balance moved 13 macros (up to three levels), hung the drain's clock
gate one level higher and delayed bank 2's head gate and three early leaves.
The register spread on global-route parasitics went from 138.9 to 107.0 ps
at SS. Before repair, hold failed on 1,438 endpoints at FF: 700 data inputs,
605 scan inputs and 133 macro inputs (r08 hung its macros 24 to 119 ps after
the registers' mean, and most of its 4,051 hold buffers went there). The
hold repair stopped after 454 buffers:

::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 454 hold buffers.

The whole route after repair had no overflow with a quarter of each layer
kept back (r08 needed 15%), and detailed routing ended with no violation and
no antenna violation after 44 minutes on eight threads (r08: 936 violations
after 68 minutes at 15%). The whole sign-off (``make signoff``, both modes,
SS, TT and FF) ended SIGNOFF FAIL. It passed placement, routing, DRC (no
marker beyond the stock cells' 46,205), LVS, equivalence, gate-level
simulation, crossings, macros, grid, power (70.0 mW, 56.9 mW of it in the
macros) and IR drop (1.50%, 10.5 mV); the scan flush passed on all 17 chains.
It failed on:

- setup at SS, -88.7 ps on 390 endpoints, the worst from ``allocate_tag[13]``
  into the poison array's epochs (the west pins' 200 um);
- hold at FF, -70.3 ps on 699 endpoints, and at SS (-49.5 ps) and TT
  (-64.8 ps), the worst from bank 0's read tag into the drain's release tags,
  whose leaf hangs 49 um from its driver;
- port skew, 88.3 ps at SS on 8 of 2,797 port registers (the same leaf);
- clock slew at TT, 191 ps on 5 pins of a register hung 63 um from its
  level-4 driver;
- data slew in both modes, 2,580 pins over 320 ps at SS, the worst 597 ps in
  rename and the store, on nets that legalization stretched after the hold
  buffers; no slew repair runs after the last global route;
- the pending rows for the lookup output and the capacitance, which no longer
  fail (the lookup output path met, +157 ps at FF);
- ``runs/signoff.csv``, which this run did not record.

The register spread after extraction was 135.1 ps at SS, against 107.0 ps on
the tree stage's global routes. ``r09_paths.txt`` gives the worst endpoints
of each mode and corner (``scripts/path_excerpt.py``).

The ECO stage of commit 2755047, run on r09's routed database in a scratch
folder, took the flow's extracted setup from -87.8 to +1.5 ps and hold from
-70.3 to -58.8 ps (TNS -4.7 to -0.96 ns) by threshold-voltage swaps alone:
1,930 cells to SLVT and 2,754 to RVT, with no wire changed. A first ECO that
re-routed its repairs stopped on r07's database with ``[ERROR DRT-1231] Pin
u_rename.reinsert_operand\[90\]$_DFF_P_/SI does not have access point``, a
cell beside a new hold buffer, and routing again after removing that cell's
wires started over from 40,969 violations.

Causes read from the hold paths and the tree:

- scan links from a gated branch into the free tree: the worst, -107 ps at
  FF, ran from the drain's payload (gated, clocked early) into its release
  tags (free tree, late);
- leaf buffers and registers hung 45 to 80 um from their driver. A level-4
  branch at x = 185 um drove two leaves at x = 107 um (23 ps of wire at FF on
  estimated parasitics, and 90 ps on global-route ones).

Both are fixed in the flow of commit 05cb13b (run r10): the scan links run
through the flip-flops of one clock gate before the next, and far sinks move
to the nearest driver of their level. On r09's tree the second alone took
the register spread from 131 to 90 ps at SS and hold from -110.6 to
-73.2 ps at FF, on global-route parasitics.

.. image:: r09_route.png
   :width: 600

r10: scan runs by clock gate, far clock sinks moved, ECO by Vt swaps
--------------------------------------------------------------------

The RTL of r08 with the flow of commit 2755047, built by ``make signoff`` in a
clean checkout on six threads, from r09's placed database (the stages up to
placement have the same inputs, which the build's content digests match).
Against r09 it strings each strip's scan flip-flops as runs by clock gate,
moves eleven clock sinks that the tree builder hung 46 to 79 um from their
driver to a driver of the same level 8 to 29 um away, and adds the ECO
stage.

=============================== ========== ============ =========
Stage                           WNS (ps)   TNS (ps)     Hold (ps)
=============================== ========== ============ =========
clock tree, estimated           -46.6      -9,334.3     -59.1
clock tree, global-route        -185.8     -30,701.5    -74.4
global route, setup repaired    +2.1       0.0          not read
global route, hold repaired     -25.6      -445.0       -34.6
routed and extracted (flow)     -77.0      -2,710.4     -47.2
ECO, Vt swaps (flow)            +1.6       0.0          -32.0
sign-off                        +2.5       0.0          -32.0
=============================== ========== ============ =========

The register spread on the tree stage's global routes fell from 107.0 ps
(r09) to 95.0 ps at SS and from 85.0 to 78.6 ps at FF, and hold TNS before
repair from -23.1 to -15.1 ns. The hold repair at global route found 1,891
endpoints (r09: 2,536), inserted 890 buffers and stopped at -20.6 ps (r09:
-58.7 ps after 454). The route after repair had no overflow with a quarter of
each layer kept back.

Detailed routing ended with no violation and no antenna violation after 52
minutes on six threads. The ECO stage then swapped 937 cells to SLVT and 678
to RVT on the extracted routed database, in 104 seconds, with no wire
changed. Its own session read setup at -1,037 ps after the RVT swaps; the
final stage, reading the same database afresh, reads +1.6 ps, and sign-off
+2.5 ps. The cause of the in-session figure is not found; the RVT view at FF
lacks some arcs that the SS view has (``STA-1111`` on XOR, XNOR and half-adder
cells), which is one suspect. The ECO's last setup pass acted on that figure
and may have swapped cells to SLVT that did not need it.

The whole sign-off (``make signoff``, both modes, SS, TT and FF) met setup at
every corner (+2.5 ps at SS, +107.2 ps at TT, +158.5 ps at FF) and the lookup
path (+5.9 ps at SS), and passed placement, routing, DRC (no marker beyond
the stock cells' 46,381), LVS, equivalence, gate-level simulation, crossings,
macros, grid, power (70.0 mW, 56.9 mW of it in the macros) and IR drop
(1.50%, 10.5 mV); the scan flush passed on all 17 chains, the reset
simulation passed and SLVT is 3.84% of 55,794 cells. It failed on:

- hold: -32.0 ps at FF on 16 endpoints (0.19 ns in all), -18.9 ps at TT on 6,
  -8.1 ps at SS on 3, in both modes; the worst is the scan link
  ``u_drain.release_tag[0]`` to ``u_drain.release_tag[2]/SI``, into a leaf
  hung 49 um from its driver, with no cell for a Vt swap to slow;
- port skew: 83.1 ps at SS on 15 of 2,794 port registers, the drain's release
  tags on the same leaf;
- clock slew at TT: 84.9 ps on 2 pins, a register hung on a level-2 net of
  rename's stage-gate tree 45 um from its driver;
- data slew: 2,062 pins over 320 ps at SS, the worst 534 ps in rename; no
  slew repair runs after the hold repair and the last global route;
- the pending rows of r07 for setup, the lookup output, the capacitance and
  the record, which no longer fail.

The rows were brought to r10's figures (commit b9d10fc) and ``make signoff``
ran again in a clean checkout of that commit: every stage's inputs matched,
so no stage was rebuilt, and the sign-off ran on r10's database and ended::

  SIGNOFF OPEN slb (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Worst endpoints are in ``r10_paths.txt``.

A trial on r10's global-route database (scratch, not part of the flow) read
277 slew violations on global-route parasitics where sign-off reads 2,062 at
SS after extraction; ``repair_design`` there left 18 with 146 buffers and an
incremental route, and changed setup and hold by less than 1 ps. The
global-route estimate therefore hides most of the slew misses, and a repair
there needs a slew margin.

Next: hang the two drain leaves and the rename register from a nearer driver
or give them their own branch, repair slew with a margin after the last
global route, and repair the remaining hold links with delay cells on the
routed database.

.. image:: r10_route.png
   :width: 600

r11: a deeper clock tree, slew repair after the last route, two ECO stages
--------------------------------------------------------------------------

Run r10's sign-off missed hold, port skew and clock slew, all on registers
far from the mean clock arrival. The tree of r10 was read on sign-off's SS
parasitics, register by register. Its free registers (2,590 of 5,925) arrived
between 340 and 463 ps, and the late ones sat under H-tree nets that drove
12 leaf buffers each over star branches of up to 49 um
(``clkbuf_4_6__f_core_clk_regs`` to ``clknet_leaf_75``: 92 ps in one stage).
The tree builder ends its H-tree where a region holds fewer than 15 clusters,
and the clusters of 16 flip-flops within 20 um left 178 of them.

Trials of the tree stage on r10's scan database (scratch, not part of the
flow) read the spread at SS on the stage's own global routes:

============================================ =========== =========== ======
Builder settings                             first route final route rounds
============================================ =========== =========== ======
clusters of 16 in 20 um (r10)                139.6       95.0        4
clusters of 8 in 10 um, ``-balance_levels``  124.7       124.7       none
clusters of 8 in 10 um, ``-balance_levels``  120.3       79.3        4
clusters of 16 in 20 um, ``-balance_levels`` 133.6       127.0       none
default clusters, ``-balance_levels``        142.4       111.7       none
default clusters, ``-balance_levels``        124.8       133.3       4
default clusters, buffers every 30 um        105.9       139.3       none
clusters of 8 in 10 um, fanout limit 6       87.5        106.0       4
clusters of 8 in 10 um, fanout limit 6       105.4       115.0       none
============================================ =========== =========== ======

The spread is that of all core_clk registers at SS, in ps. Two global routes of one tree differed by up to 30 ps of spread, and the
balance rounds moved the spread by -41 to +19 ps, so the trials rank the
settings only coarsely. Clusters of 8 within 10 um with ``-balance_levels``
went into r11; the fanout limit of 6, which carries the H-tree one level
deeper (460 clusters, 7 levels), went into r12 after r11's tree showed last
H-tree nets that drove 16 leaf buffers.

The same reading found that the trunks' wires on M4 to M7 average 17.9 ohm/um
against 19.3 ohm/um for M5, the tree builder's estimate, so the estimate was
kept.

Run r11 (flow of commit 40bfb78 to detailed routing, on six threads) built the
RTL with the B-4 fix with that tree. Its stages after routing were run by
hand with the ECO and swap stages of commit 2c9cd48, which replace r10's ECO:

=============================== ========== ============ =========
Stage                           WNS (ps)   TNS (ps)     Hold (ps)
=============================== ========== ============ =========
clock tree, estimated           -56.1      -10,780.9    -91.1
clock tree, global-route        -210.8     -29,387.3    -59.0
global route, timing repaired   -46.4      -880.4       -36.7
global route, slew repaired     -7.3       not read     -36.7
routed and extracted (flow)     -47.3      -914.4       -28.7
ECO, swaps                      +1.0       0.0          -15.1
ECO, delay cells (estimated)    +1.0       0.0          +1.3
ECO, routed and extracted       +1.2       0.0          +10.0
swap stage                      +1.8       0.0          +10.0
sign-off, timing groups         +0.45      0.0          +10.0
=============================== ========== ============ =========

At global route the hold repair, with the HB delay cells freed, inserted only
90 buffers and stopped at -33.9 ps (``RSZ-0064``), where r10's repair without
them inserted 890; the cells were barred there again for r12. The slew
repair after the last route, 25% below the limit, inserted 1,714 buffers on
791 nets and raised utilization to 57%. Detailed routing took 52 minutes and
ended clean.

The ECO stage swapped 33 clock buffers, 442 cells to SLVT and 37 to RVT,
repaired 76 nets (102 buffers), put 43 delay cells on hold endpoints,
legalized 151 cells and routed 272 nets again; detailed routing then took 13
minutes on six threads and ended with no violation and no antenna violation.
The swap stage found nothing left to swap. Swaps now go through
``replace_cell``. With ``swapMaster``, reading paths after clock-buffer swaps
crashed openroad (signal 11 in ``sta::PathExpanded``), and after register
swaps the timer's running worst slack read -1,037 ps on a path that read
+508 ps when asked (r10's ECO).

``scripts/clock_figures.tcl`` on the final database read::

  figure insertion_SS 369.1
  figure spread_SS 93.2
  FAIL port_skew_SS: 53.7 ps from the mean at u_drain.release_valid[1]$_SDFF_PP0_, over 2106 port registers (at most 50)
  PASS port_skew_TT: 49.9 ps ...
  PASS port_skew_FF: 48.7 ps ...

against r10's 126.6 ps of spread and 83.1 ps at the port registers. Sign-off's
timing groups (``--only timing``, both modes, SS, TT and FF; the other groups
were not run) passed setup (+0.45 ps at SS), hold (+10.0 ps), port skew and
data slew, and failed only the clock slew at TT: 79.2 ps on 15 of 5,969
clock pins, the worst ``u_checkpoint.compare_checkpoint[4]/CLK``, which the
tree builder hung on an H-tree net that drives 16 leaf buffers, 24 um from
its driver; the others sit on bank leaf nets near 60 ps.

.. image:: r11_route.png
   :width: 600

r13: the ECO in two routed rounds, and clock buffers off crowded rails
-----------------------------------------------------------------------

Run r13 takes run r12's routed and extracted database (the same netlist,
tree and routes, copied with their stage stamps) and runs the flow of commit
ef361b7 from the ECO stage on: ``eco``, the new ``eco_hold``, ``swap``,
``final``, the GDS, the views and the whole sign-off, on four threads and
eight for detailed routing. Only the ECO and swap scripts changed, so make
rebuilt nothing before the ECO. Each of r12's three misses had its cause
found on r12's database first.

- Hold at FF. The ECO's delay cells were judged on estimates for the nets
  that it had changed, among them the clock nets of the 17 drivers that it
  widened. Once routed, hold read -32.2 ps where the estimate read 0.0 ps,
  and the swap stage could only swap. The new stage ``eco_hold`` reads the
  first round's extraction, swaps the clock against skew, swaps hold paths
  to RVT, adds delay cells and routes only the nets on changed cells. The
  swap stage no longer swaps clock buffers.
- IR drop. The worst node of r12 (18.3 mV on ``VSS``) lay on one M1 and M2
  rail at y 108.54 um near the east edge, which read 7.9 mV at x 200 um and
  rose to 18.3 mV at the edge, while the rails beside it read 5 to 8 mV. The
  cells on that rail east of x 180 um drew 319 uW, against 0.2 to 17 uW on
  each neighbour: 60 clock buffers of the H-tree's last levels and their
  leaves stood in the two rows that share it. The rail is tied to the grid
  only at the M5 straps, every 10.8 um. The ECO now moves clock buffers so
  that no rail span between two straps carries more than three of them.
- Slew. The pin over the limit, the test enable of rename's output clock
  gate, hung 75 um from a ``BUFx24`` whose other 75 loads sat within 20 um of
  it. The driver's output read 58 ps and the far pin 354 ps, so the wire,
  not the driver, was slow, and ``repair_design`` left it. ``eco_hold`` puts
  a ``BUFx4`` halfway along such wires, for each group of pins over 290 ps.

=============================== ========== ============ =========
Stage                           WNS (ps)   TNS (ps)     Hold (ps)
=============================== ========== ============ =========
routed and extracted (r12)      -75.6      -8,055.2     -18.3
ECO, delay cells (estimated)    +7.7       0.0          0.0
ECO, routed and extracted       -8.3       -8.3         -34.5
eco_hold, clock swaps           +5.5       0.0          -32.2
eco_hold, hold swaps            +5.5       0.0          -23.4
eco_hold, delay cells (est.)    +5.5       0.0          +0.2
eco_hold, routed and extracted  +5.5       0.0          +3.8
swap stage                      +7.4       0.0          +3.8
=============================== ========== ============ =========

The first round resized the same 17 clock drivers as r12, swapped 10 clock
buffers, 1,773 cells to SLVT and 63 to RVT, moved 79 clock buffers off
crowded rails (at most 18 on one rail span before, 3 as placed and 6 after
legalization), inserted 94 repair buffers and 78 delay cells, and routed 450
nets again in 26 minutes with no violation. The second round swapped 31
clock buffers and 724 cells to RVT, put in 4 slew repeaters and 150 delay
cells, and routed 305 nets again in 26 minutes with no violation and no
antenna violation. Hold at FF moved by 3.6 ps between its estimate and the
route, against 32.2 ps in the first round. The final database has 65,487
cells at 58.0% utilization, 4.73% of them SLVT.

The whole sign-off (``make signoff`` in the worktree, both modes, SS, TT and
FF) ended::

  SIGNOFF FAIL slb (not signed off): 24 passed; failed: slack, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Each failed group failed only on its pending row, with ``nothing fails under
the pending row``: hold at FF, the slew pin and the IR goal had closed.
Setup met at every corner in both modes (func +7.4 ps at SS, +105.0 at TT,
+146.0 at FF; shift +934.0, +1,029.2 and +1,083.5 ps) and hold met at FF
(+3.8 ps), TT (+14.5) and SS (+16.1) in both modes. IR drop read 2.221%
(15.5 mV) with the same bump feed, power 73.9 mW, port-register skew 53.1 ps
against 62.5, clock pin slew 45.7 ps at TT, no slew or capacitance pin over
its limit, DRC no marker beyond the stock cells' 46,298, LVS passed, and the
mutants left 4, 98 and 107. The own checks passed: the scan flush on all 17
chains, the reset simulation, ``check_vt`` (4.73%), ``check_floorplan`` and
``clock_figures`` (insertion 355.9 ps, spread 86.3 ps at SS, port registers
45.4, 47.9 and 49.7 ps from the mean at SS, TT and FF against 50). The three
rows were then removed (commit 42fa70b), and ``make slb-signoff`` ran again
on the same build in the main checkout, which has the lock beside it. Make
rebuilt nothing, and the command ended::

  SIGNOFF PASS slb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the same figures, the lock compared equal, and the own checks passed
again. Worst endpoints are in ``r13_paths.txt``.

Hold at FF is left with 3.8 ps, from the drain's lane registers into bank 1's
tag macro, and the port registers' worst distance from the mean is 0.3 ps
inside the plan's 50 ps. Both are thin and are noted for integration.

.. image:: r13_route.png
   :width: 600

q01: the drop revision placed on the base's frozen floorplan
-------------------------------------------------------------

Run q01 is the first layout of the drop revision ``slb_sqr`` (commit
07fef35, ``make sqr-groute`` on four threads). Its sources are the committed
tree with ``eco/sqr/rtl.patch`` and ``eco/sqr/flow.patch`` applied, and its
floorplan stage took the die, rows, tracks, pins, macros, grid, taps and
lookup fence from run r12's floorplan database. On the base's own netlist the
same stage gives a DEF equal to the base's, and the floorplan check's frozen
items (outline, pins, macros, grid, fence) pass against the base.

=============================== =========== ===========
Figure                          r12 (base)  q01 (drop)
=============================== =========== ===========
synthesized cell area (um2)     6,211.9     7,145.3
starting utilization            51.0%       53.7%
placed cells                    56,292      64,186
placed design area (um2)        19,118      20,132
setup at placement (ps)         +0.2        +2.2
lookup slack at placement (ps)  21.2        18.7
tree, estimated setup (ps)      -64.1       -73.7
tree, global-route setup (ps)   -104.0      -287.8
tree, global-route TNS (ps)     -30,043.1   -84,405.3
register spread at SS (ps)      110.7       128.2
insertion delay at SS (ps)      377.1       409.5
=============================== =========== ===========

The placement repair took one scan flip-flop of the drop to SLVT
(``u_rename.store_count[2]``), and the scan stage stopped on it (``FLW-0062``),
since it accepted only the LVT scan flip-flop on a clock tree.
``eco/sqr/flow.patch`` lets the drop's scan and tree stages take a scan
flip-flop of any threshold voltage. The base's scripts are unchanged.

The old-to-new table's 448 flip-flops and the 2,327 cells of its read and
write logic were placed together against the west edge, west of checkpoint
row 2 (x 4 to 46 um, y 96 to 122 um), and the position queue in the
north-west corner beside the ``free_sq_*`` pins. The ``reinsert_sq_*`` output
registers sit 25 to 45 um north of their pins. The worst paths at the tree
stage on global-route parasitics do not pass through the table. They run from
the drain's lane registers (``u_drain.lanes[3]``) through rename into
checkpoint row 1 (-287.8 ps), where the base's worst path at this stage was
``core_reset`` into rename's masks (-104.0 ps). The drop's larger rename
pushed that path's cells apart, and two wire buffers on it are 106 ps apart.
The ``drain_sq_*`` pins sit at x 189 to 192 um on the north edge, 48 um east
of the rest of the drain bus, because the base ties them off and the pin
placer set them freely before the pins were frozen.

Global route was stopped after 20 minutes in its first setup repair round
(-104.3 ps), to give the cores to run r12's detailed routing and CI. Nothing
after the tree stage was run. Next: shorten the drain-to-checkpoint path in
the patch (a register stage on the drain lanes' fan-out into rename, or
placement guidance for rename's checkpoint write logic), then route the drop.

.. image:: q01_place.png
   :width: 600

r12: the final RTL, a deeper tree and clock slew repair in the ECO
------------------------------------------------------------------

Run r12 builds the base's final RTL (the B-4 and B-7 fixes) with the flow of
commit 38fa57e, by ``make signoff`` in a clean checkout on four threads, and
eight for detailed routing. The machine of the earlier runs was replaced, so
every stage was built again from the committed files. Against r11 the tree
stage sets a fanout limit of 6 in its own session, which carries the H-tree
one level deeper, the hold repair at global route runs without the HB delay
cells, and the ECO stage gives the driver of a clock net with a pin over 58 ps
at SS the next larger buffer before the skew swaps.

=============================== ========== ============ =========
Stage                           WNS (ps)   TNS (ps)     Hold (ps)
=============================== ========== ============ =========
placement, estimated            +0.2       0.0          not read
clock tree, estimated           -64.1      -15,013.7    -65.8
clock tree, global-route        -104.0     -30,043.1    -76.7
global route, timing repaired   -84.3      -15,626.8    -19.8
global route, slew repaired     -49.9      -2,504.5     -19.8
=============================== ========== ============ =========

The tree reached a register spread of 71.4 ps at SS on placement estimates
and 110.7 ps on the stage's global routes, with 377.1 ps of insertion delay.
The hold repair at global route found 5,146 endpoints, inserted 637 buffers
and stopped at -19.8 ps at FF (``RSZ-0064``). The slew repair after the last
route inserted 1,576 buffers on 753 nets, and the route had no overflow.
Global route took 152 minutes, most of it in the hold repair. The worst setup
paths after it run from ``allocate_tag`` into the poison array's epochs
(-49.9 ps), and the worst hold from ``drain_dest_tag`` into the drain's map
update registers (-19.8 ps at FF).

Detailed routing started with 40,676 violations after its first iteration,
fell to 12,612 after the third and to 0 after 99 minutes on eight threads,
with no antenna violation.

On the extracted routed database, 17 clock pins were over 60 ps at TT before
the ECO, the worst 94.4 ps at ``clkbuf_leaf_397_core_clk_regs/A``. That leaf
buffer sits 43 um east of its driver, across checkpoint row 1, on a net of
four loads. The others are on the drain's input-gate tree
(``clknet_2_2_0_u_drain.input_clk``, 8 loads over 36 um, up to 75.1 ps), on
H-tree nets that drive the banks' macro buffers (70.3 ps) and on bank leaf
nets (up to 69.9 ps).

The ECO stage's first attempt (flow of commit 38fa57e) resized 14 clock
buffers in two rounds and then stopped::

  [WARNING DPL-0004] Placed in rows check failed (3).
  [WARNING DPL-0005] Overlap check failed (13).
  [ERROR DPL-0033] detailed placement checks failed.

The stage recorded the routed cells after the clock slew repair, so the
resized buffers counted as unchanged and were locked where they stood. Three
of them, widened to BUFx24 beside the bank columns, reached into the macros'
halo. Commit 8cc01c4 records the cells first, so that the resized buffers are
legalized with the new cells, and the ECO stage ran again from the same
extracted database.

=============================== ========== ============ =========
Stage                           WNS (ps)   TNS (ps)     Hold (ps)
=============================== ========== ============ =========
routed and extracted (flow)     -75.6      -8,055.2     -18.3
ECO, resizing and swaps         +7.7       0.0          -5.3
ECO, delay cells (estimated)    +7.7       0.0          0.0
ECO, routed and extracted       -4.1       -4.1         -32.2
swap stage                      +6.1       0.0          -21.9
final stage                     +6.4       0.0          -21.9
=============================== ========== ============ =========

The second attempt resized 17 clock buffers (BUFx16f and BUFx24), swapped 10
clock buffers against skew, 1,773 cells to SLVT and 63 to RVT, inserted 94
repair buffers on 72 nets and 78 delay cells, legalized 184 cells and routed
337 nets again. Detailed routing took 28 minutes on eight threads and ended
with no violation and no antenna violation. On the new extraction hold read
-32.2 ps at FF where the estimate after the delay cells read 0.0 ps. The
rerouted clock nets moved the arrivals at the banks' tag macros, and the swap
stage, which changes no wire, brought hold to -21.9 ps at FF on 5 endpoints
(0.05 ns in all), all from the drain's lane registers into the tag macros'
write data. Hold at TT and SS meets (+12.5 and +16.5 ps).

On the final database the flow reads a register spread of 82.2 ps at SS and
an insertion delay of 355.8 ps. At TT, 4 clock pins are over 60 ps, the worst
72.2 ps at ``u_bank0.u_tags.clock_buffer/A`` on the H-tree net whose driver
the ECO widened to BUFx24 in its second round. The wider driver's input then
slowed its own net (66.5 ps at ``clkbuf_3_4_0_core_clk_regs/A``), which the
repair's two rounds did not reach. The final database has 65,333 cells at 58%
utilization, 4.7% of them SLVT.

The whole sign-off (``make signoff``, both modes, SS, TT and FF) ran on this
database and ended::

  SIGNOFF FAIL slb (not signed off): 23 passed; failed: clocks, electrical, goals; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

It met setup at every corner in both modes (func: +6.2 ps at SS, +105.0 ps at
TT, +146.0 ps at FF; shift: +934.7, +1,029.7 and +1,083.8 ps), hold at SS
(+16.5 ps) and TT (+12.5 ps), the port registers (49.8 ps from the mean
against 62.5 ps), the clock pin slew (44.8 ps at TT) and the lookup path, and
passed placement, routing (0 violations), DRC (no marker beyond the stock
cells' 46,098), LVS, equivalence, gate-level simulation, crossings, macros,
grid, power (73.9 mW, 56.9 mW of it in the macros), coverage (99.5% of lines,
98.5% of branches) and mutants (96.7% over all modules, 90.0% in control
logic; survivors 4, 98 and 107). The worktree had no copy of the lock beside
it, so the lock group did not run there; CI compares the lock. It missed:

- hold at FF in both modes, -21.9 ps on 5 of 13,325 endpoints (0.053 ns in
  all), as listed in ``signoff/pending``;
- data slew on one pin in both modes at every corner, 342 ps at SS against
  320 ps at ``u_rename.u_output_gate.gate/SE``, which had no pending row when
  the run started;
- the block's IR drop goal, 2.613% (18.3 mV) against 2.5%, with the 3% limit
  met;
- the pending row for clock slew, which no longer failed.

The project's own checks in the same ``make signoff`` passed: the scan flush
on all 17 chains (and it failed on the copy with two links broken), the reset
simulation, ``check_vt`` (SLVT 4.74% of 65,333 cells), ``check_floorplan`` (0
failed, 17 chains hold all 5,969 scan flip-flops) and ``clock_figures``::

  PASS insertion_SS: mean register arrival 355.8 ps (at most 450)
  PASS spread_SS: 82.2 ps over 5925 registers (at most 100)
  PASS port_skew_SS: 41.1 ps from the mean at u_rename.queued[1]$_SDFF_PP0_, over 2106 port registers (at most 50)
  PASS port_skew_TT: 43.7 ps ...
  PASS port_skew_FF: 47.1 ps ...

The rows were then brought to these figures (commits f77e62a, 5ccbe4b and
58c1502), and the groups they touch ran again on the same database
(``--only lock,clocks,electrical,slack,power,ir,goals``): the lock compared
equal, clocks passed 16 of 16 items, electrical and slack read open against
the new rows, and power and IR drop passed. The goals group could not judge
its rows in a partial run, since the bench and layout figures that its other
goals read were not measured, so the IR goal row is not yet confirmed by a
whole run. Worst endpoints are in
``r12_paths.txt``.

Next: give the clock slew repair the parent of a widened driver in its next
round, hang far leaf buffers on a nearer driver in the ECO as the tree stage
does, and run the ECO's hold rounds after the clock changes on the
extraction that follows them.

.. image:: r12_route.png
   :width: 600
