# slb: long-latency-load slice buffer

`slb` holds the uops of one integer core that depend on an L2 miss. When a
source is poisoned by a miss, up to four uops a cycle leave the issue queue
into a 1,024-entry store, and their destination registers go back to rename.
When the miss returns, the slice is read in program order, re-renamed four uops
a cycle and sent back to rename. A 160-entry poison array answers eight
same-cycle lookups from the issue queue combinationally. The block is built in
ASAP7 with 15 fakeram macros for 800 MHz at SS (0.63 V, 100 C).

<img src="runs/r13_route.png" width="480" alt="routed layout of slb, run r13">

Routed layout of run r13: rename (blue) and two checkpoint rows on the west, the four bank columns of three macros each, the drain logic (green) between them, and the poison array (red) in its fence in the north-east corner beside the third checkpoint row.

## Status

**Release 1.0 is commit 7d2d72f (tag `v1.0`).** At that commit
`signoff run --release` ended `SIGNOFF PASS` for both revisions, `slb` on run r14's build and
`slb_sqr` on run q06's build, each with the lock compared and no sign-off
item pending, and `make signoff` from a clean checkout of that commit rebuilt
nothing but ran both whole sign-offs and the own checks again (record
"Release 1.0" in `runs/runs.rst`). Both revisions are signed off. One own
check misses the drop's clock budget (below); its two items stand in
`signoff/pending` as the project's own rows (keys `clock_figures:...`,
which the sign-off command leaves to the project), and no sign-off item is
pending.

The base revision ended `SIGNOFF PASS` for `slb` in run r14, and the
project's own checks passed in the same `make slb-signoff`. Run r14 built
every stage of the final RTL (the frozen RTL of commit a639a4b with the B-4
and B-7 fixes) from an empty build folder at commit ca602f5, on four
threads and eight for detailed routing, and gave the figures of run r13 to
the last digit. The base's RTL, constraints and scripts are the same at
every later commit but `flow/views.tcl`, which since commit 04e557f writes
the TT parasitics as well; the base's views were built again from r14's
final database at commit 07102aa. The thinnest margins are hold at FF
(+3.8 ps, from the drain's lane registers into bank 1's tag macro) and the
port registers' distance from the mean clock arrival (49.7 ps at FF against
the plan's 50 ps), both noted in `doc/integration.rst`.

The final RTL drop, revision `slb_sqr` (store-queue index rewrite), is a
patch set in `eco/sqr/` on the base's frozen floorplan. Its bench, written
from the specification, passes the sign-off command's function checks, its
mutants and coverage pass, and its message model passes. Run q06 (commit
72f7217, run q05's stages up to the second ECO round and a last hold repair
by delay cells on the routed database in the swap stage) built it to GDS,
views and sign-off. Every sign-off item met: setup +1.4 ps at SS, hold
+5.4 ps at FF, clock pin slew 45.3 ps, port-register skew 58.8 ps against
62.5. The command ended `SIGNOFF FAIL slb_sqr` only on the pending row of
q05's hold miss, which q06 cleared; with the row removed, the release run
at commit 7d2d72f ended `SIGNOFF PASS slb_sqr` on the same build. The own
check `clock_figures` misses the specification's clock budget for register
spread at SS (117.8 ps against 100) and the port registers' distance from
the mean (58.8 ps at SS, 53.6 at TT, 50.9 at FF, against 50); the sign-off
limits on the clock (port-register skew 62.5 ps, clock pin slew 60 ps) are
met. The earlier drop runs (q03 to q05) and the tree trials are in
`runs/runs.rst`. The figures below are q06's.

## Revisions after release 1.0 (release 1.1 in progress)

A functional ECO for the waits of a pass whose epochs have all returned
(design-review rows B-6, R-2 and C-1, on tags and on reinsertion credits) is
carried into both revisions, as patch sets in `eco/` on the base's frozen
floorplan (specification and interface, sections Tag liveness). The same
revisions time the scan enable in mode shift, which release 1.0 holds by case
analysis in both modes (`scan_enable.patch`; integration notes, Scan):

| Revision | Sources | Stepping | Build and sign-off |
|---|---|---|---|
| `slb_liveness` | the base with `eco/liveness/` | first stepping | `make liveness-gds liveness-views`, `make liveness-signoff` (`signoff/slb_liveness.toml`) |
| `slb_sqr_liveness` | the base with `eco/sqr/`, then `eco/sqr_liveness/` | second stepping, with the final RTL drop | `make sqr-liveness-gds sqr-liveness-views`, `make sqr-liveness-signoff` (`signoff/slb_sqr_liveness.toml`) |

The fix adds 160 flip-flops and 2,833 mapped cells (5.5%), which change every
scan chain, so each revision is rebuilt on the base's floorplan database
rather than patched on the routed base (specification, Record of taken
tags). A group short of tags, credits or positions sends the lanes that they
cover and holds the rest, which keep their lane numbers (`rtl_lanes.patch`,
70 and 75 mapped cells, no flip-flop; specification, Groups that leave in
parts). The fix gives the core three duties, with no logic in the block:
rename keeps each writer's previous tag until the writer has completed,
which a rename that frees at retirement already does, a load that missed
retires only after its epoch's return, and while `drain_ready` is low the
issue queue looks marked sources up again and drops the marks that read
clear (interface, Tag liveness and Groups that leave in parts). `slb` and
`slb_sqr` stay as released, keep the faults, and are built only to rebuild
release 1.0 and as the floorplan that the later revisions start from.

`slb_liveness` is signed off: run l04 (every stage from the base's
floorplan, with groups that leave in parts and the timed scan enable) ends
`SIGNOFF PASS slb_liveness: 29 passed`, and of the own checks only
`check_floorplan` fails, on a starting utilization of 51.82% against the
base's 51% (own row in `signoff/pending`). Runs l01 to l03 built the
revision before groups left in parts (records in `runs/runs.rst`). `slb_sqr_liveness` is signed off: run s05 (every stage from the base's
floorplan, with groups that leave in parts and the timed scan enable, and
the setup ECO stage that buffers a slow driver with no larger drive) ends
`SIGNOFF PASS slb_sqr_liveness: 29 passed`. Of the own checks,
`clock_figures` misses the register spread at SS (128.7 ps against 100, own
row in `signoff/pending`); the port registers are within their budget
(44.5 ps) and the rest pass. Runs s01 to s04 built the revision before
groups left in parts (records in `runs/runs.rst`).

| | `slb_liveness`, run l04 |
|---|---|
| sign-off | `SIGNOFF PASS slb_liveness: 29 passed`, commit b1024a8 (layout stages at 7dae3c2) |
| layout | `runs/l04_route.png` |
| cells | 66,340 final (63,155 LVT, 1,260 RVT, 1,925 SLVT, 2.90%); 54,415 synthesized |
| utilization, start and final | 51.82% (the base's 51% missed), 58.4% |
| setup WNS, func SS / TT / FF | +3.5 / +94.7 / +139.0 ps (shift +961.5 / +1,050.0 / +1,099.8), TNS 0 |
| hold WNS, func and shift SS / TT / FF | +11.2 / +12.9 / +1.8 ps, TNS 0 |
| IR drop, power | 2.26% (15.8 mV), 73.9 mW |
| DRC, LVS | no marker beyond the stock cells' 46,543, LVS passed, 0 router violations |
| [frozen] | 21,651 cells added, 44,689 moved, 13,023 removed, 68,216 nets routed; outline, pins, macros, grid and fence equal to the base's |
| clock | insertion 369.8 ps, spread 68.4 ps at SS, port registers 36.9 / 36.9 / 36.7 ps from the mean at SS / TT / FF, clock pin slew 51.4 ps |
| coverage, mutants | 99.5% of lines, 98.6% of branches; 96.7% of mutants (control 90.0%) |
| worst endpoints | `runs/l04_paths.txt` |

| | `slb_sqr_liveness`, run s05 |
|---|---|
| sign-off | `SIGNOFF PASS slb_sqr_liveness: 29 passed`, commit 4bbbf4e (layout stages at 7dae3c2, setup ECO stage at f699561) |
| layout | `runs/s05_route.png` |
| cells | 73,482 final (68,092 LVT, 3,374 RVT, 2,016 SLVT, 2.74%), 2,375 over release 1.0's drop (71,107); 62,109 synthesized |
| utilization, start and final | 54.49%, 61.8% |
| setup WNS, func SS / TT / FF | +3.1 / +91.7 / +135.1 ps (shift +923.5 / +1,022.3 / +1,079.5), TNS 0 |
| hold WNS, func and shift SS / TT / FF | +14.6 / +11.1 / +10.1 ps, TNS 0 |
| IR drop, power | 2.26% (15.9 mV), 76.0 mW |
| DRC, LVS | no marker beyond the stock cells' 48,695, LVS passed, 0 router violations |
| [frozen] | 29,182 cells added, 44,300 moved, 13,412 removed, 75,465 nets routed; outline, pins, macros, grid and fence equal to the base's |
| clock | port-register skew 44.5 ps (limit 62.5), clock pin slew 54.7 ps; `clock_figures`: insertion 404.2 ps, spread 128.7 ps at SS (budget 100 missed, own row in `signoff/pending`), port registers 44.5 / 38.2 / 34.9 ps from the mean at SS / TT / FF (budget 50 met, 3,121 registers) |
| coverage, mutants | 99.6% of lines, 98.7% of branches; 96.7% of mutants (control 90.0%) |
| worst endpoints | `runs/s05_paths.txt` |

### Open points after release 1.0

- The duties of the core that groups leaving in parts rely on are tested
  only as the bench's core keeps them: no bench case has two misses on one
  epoch (design review L-1), none tests the look-up of marks on its own
  (L-2), and none has the short group second in a pass (P-2). The
  reference model's check that a cycle's valid lanes have no gap was seen
  to fail on an RTL copy that drops lane 1 (record l04 in `runs/runs.rst`).
- Margins are thin: setup +3.5 ps (l04) and +3.1 ps (s05) at SS, both on
  the combinational lookup, and hold +1.8 ps at FF in l04, from
  `mispredict_age` into the store's kill age. The drop's setup ECO stage
  closes its last miss by a later capture of one clock leaf (run s05, as in
  s04). The scan enable keeps +77 ps of hold at FF on l04's tree stage; its
  routed margin is inside the sign-off's shift-mode hold figures but was
  not read on its own.
- Run s05's register spread at SS grew to 128.7 ps (s04: 112.6 ps) and was
  not traced.
- Each routed ECO round of the drop with the fix moves hold by 75 ps or more
  against its estimate (runs s01, s03 and s05, where it read -78.4 ps at FF
  after the first round; in s04 the setup stage's route moved it by up to
  12 ps, mended by a second small route). In s03 the worst endpoints hung
  on a clock net of rename's stage clock that read 92.8 ps of wire delay
  after the round. The second round mends it, but the cause is not fixed.
- `slb_liveness` starts at 51.82% utilization in the base's frozen outline,
  above the base's 51% (`check_floorplan` fails on that item only).
- The tree stage of the drop with the fix leaves clock buffers without
  loads, which the route stage removes (two in s03).
- The drop with the fix gave up `+test=sqr_random +seed=2` in its sign-off
  run list for the twelve-run limit; it passes when run by hand.
- The ECO route's retry after a pin-access stop (DRT-1231) was not
  exercised: no route of l02, l04, s01, s03, s04 or s05 stopped on a pin.
- `flow/cts.tcl`'s `repair_cells_added` is replaced by figures of what the
  stage does only in the drop with the fix (`eco/sqr_liveness/clock.patch`);
  the base with the fix reports it as before, since a change would rebuild
  its tree.
- `clock_figures` now finds every port register (3,121 against 2,421 on the
  drop's tree); the released base and drop have not been measured again
  with it.
- Mutant 4 is proved only under an assumption on the macro's unread word;
  the drop's equivalence target follows a changed trace script and was not
  run again.

## Revisions at release 1.0

| | `slb` (base) | `slb_sqr` (drop) |
|---|---|---|
| build and commit of the figures | run r14, every stage at ca602f5 | run q06: q05's stages to the second ECO round (made at 52985ac and be05407 with the flow patch that 72f7217 commits), the swap stage on at 72f7217 |
| release sign-off | `SIGNOFF PASS` at 7d2d72f | `SIGNOFF PASS` at 7d2d72f |
| layout | `runs/r13_route.png` (r14 gave r13's figures to the last digit) | `runs/q05_route.png` (q06's picture is byte for byte the same) |
| Vt mix, final cells | 61,357 LVT, 1,030 RVT, 3,100 SLVT (4.73%) of 65,487 | 67,380 LVT, 1,916 RVT, 1,811 SLVT (2.55%) of 71,107 |
| utilization, start and final | 51.0%, 58.0% | 53.65%, 60.9% |
| critical setup path, SS | `lookup_tag[32]` to `lookup_epoch[9]`, +7.4 ps (the combinational lookup) | `lookup_tag[35]` to `lookup_poisoned[4]`, +1.4 ps (the combinational lookup) |
| critical hold path, FF | `u_drain.lane_words[3].source[0].tag[5]` into bank 1's tag macro, +3.8 ps | `free_valid[0]` to `u_rename.push_rank[6]`, +5.4 ps |
| worst endpoints | `runs/r14_paths.txt` | `runs/q06_paths.txt` |

<img src="runs/q05_route.png" width="480" alt="routed layout of slb_sqr, run q05, the same picture as run q06">

Routed layout of the drop, run q05 (run q06's picture is the same), on the
base's floorplan, macros and pins: rename (blue), which holds the drop's
old-to-new table, spreads over the west third of the block, and the poison
array (red) stays in its fence in the north-east corner.

### Open points at release 1.0

- The drop misses its own clock budget (`clock_figures`, run q06; rows in
  `signoff/pending`): register spread 117.8 ps at SS against 100, and port
  registers 58.8, 53.6 and 50.9 ps from the mean at SS, TT and FF against
  50. The sign-off limits on the clock (port-register skew 62.5 ps, clock
  pin slew 60 ps) are met. The tree-stage changes since q03 (trials tA to
  tF, commits 52985ac and be05407) brought the spread at SS from q03's
  123.9 ps to 117.8 ps, not to the budget.
- The ECO route's fallback after a second pin-access stop (DRT-1231)
  routes the whole design again in the same session, and did not converge
  in run q04 or trial e4. A retry in a session of its own is not written.
  Runs q05 and q06 had no pin-access stop.
- The comment above `relocate_leaf_drivers` in the drop's flow patch says
  that a leaf driver moves with its dummy loads; the code leaves them in
  place. The patch's header says so, and the comment stays until the tree
  stage changes again, since any change rebuilds the drop from that stage.
- The drop's cell count is 14.9% over the base's, against the
  requirements' estimate of about 8%.
- The swap stage's last hold repair has run on the drop's database only
  (q06), with four delay cells; the worst hold at FF read +5.5 ps on
  estimates and +5.5 ps once routed and extracted, so its 5 ps margin
  for the new wires' drift has not yet met a drift.
- Hold margins are thin: +3.8 ps at FF on the base, +5.4 ps on the drop.

Functional limitations of both revisions at release 1.0 (rows in
`doc/design_review.rst`):

- B-6 (serious, fixed after 1.0 for a pass whose epochs have all
  returned): a pass can wait for ever on tags. The directed bench case
  `liveness.stored_writer_tags` stops on its watchdog on release 1.0's RTL
  (`make liveness-case`, 127 of 143 entries left). Random seeds 36, 87 and
  96 of the first 120 also stop, but there the bench's rename model kept
  tags that no rule names (record "Random seeds on release 1.0" in
  `runs/runs.rst`). `slb` and `slb_sqr` keep the fault. Revisions
  `slb_liveness` and `slb_sqr_liveness` carry the fix: a record of taken
  tags in the block, and a rule that rename keeps each writer's previous tag
  until the writer has completed (interface, Tag liveness). The directed
  case passes on both (the pass ends 32 cycles after the return), and stops
  again with a rename that frees previous tags at their last read
  (`+early_free`); random seeds 1 to 120 pass.
- R-2 and C-1 (serious, fixed after 1.0): a pass whose epochs have all
  returned can wait for ever on tags taken by writers that cannot retire
  behind a uop that still waits, or on reinsertion credits held by
  consumers of a producer that drained again. `slb` and `slb_sqr` keep both.
  In `slb_liveness` and `slb_sqr_liveness` a group sends the lanes that its
  tags, credits and positions cover. The bench cases
  `lanes.tags_waiting_writer`, `short_start.waiting_uop` and
  `lanes.credits_redrained` (run `test=liveness`) stop on their watchdogs
  without that change and pass with it.
- S-2 and S-5 (serious, open): a pass stalls, with no drain, while a
  reinserted uop whose other epoch is still outstanding holds tags and
  reinsertion credits until that epoch returns. `tests/slb_open_cases_tb.sv`
  shows the stall, on `slb_liveness` too (run by hand).
- M-4 (moderate, open): a branch in the store cannot mispredict, so a
  normal core never reaches the restore path.
- The drop waits for the load-store unit's owner to approve the forwarding
  predictor, the duties that the interface gives the load-store unit, and
  the 16 positions that the pool lends to the block.

## Targets

Base revision, run r14 (every stage at commit ca602f5; run r13 gave the
same figures), unless the source says otherwise. "Flow" figures are
the flow's own OpenSTA readings on the final database with extracted
parasitics; "sign-off" figures are the sign-off command's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk at SS, setup | 1.25 ns, WNS >= 0 | +7.4 ps at SS, +105.0 ps at TT, +146.0 ps at FF, routed and extracted, mode func; shift +934.0 ps at SS | r14, sign-off |
| lookup path | 395 ps pin to pin | +7.4 ps at SS (`lookup_tag[32]` to `lookup_epoch[9]`) | r14, sign-off |
| hold | >= 0 at every corner | +3.8 ps at FF, +14.5 ps at TT, +16.1 ps at SS, both modes | r14, sign-off |
| port-register skew | 5% of the period (62.5 ps) | 53.1 ps; 49.7 ps from the mean at FF against the plan's 50 ps (`clock_figures`) | r14, sign-off and flow |
| register spread, insertion delay | 100 ps, 450 ps at SS (specification) | 86.3 ps, 355.9 ps | r14, flow |
| clock pin slew | 60 ps at TT | 45.7 ps | r14, sign-off |
| data slew, capacitance | Liberty's and the SDC's | no pin over | r14, sign-off |
| fill of 1,024 entries | 256 cycles | 256 cycles | bench `test=workload` |
| empty of 1,024 entries | 256 cycles | 256 cycles | bench `test=workload` |
| miss return to first reinsertion | 6 cycles | 5 cycles | bench `test=workload` |
| cells | about 47,000 | 44,541 logic cells, 51,512 synthesized, 65,487 placed | r14, sign-off |
| macros | 15 fakeram | 15 | r14 |
| outline | 1.6:1 | 239.8 x 149.9 um (1.60), 35,928 um2 | r14 |
| starting utilization | 51% | 51.0% | r14, `check_floorplan` |
| final utilization | | 58.0% | r14, sign-off |
| signal layers | M1 to M7 | M2 to M7 | r14 |
| SLVT share | at most 28% of cells | 4.73% of 65,487 | r14, `check_vt` |
| static IR drop | 3% a rail, 2.5% for the block (specification) | 2.221% (15.5 mV), fed at the bump pads of `[power] sources` | r14, sign-off |
| power on the workload | | 73.9 mW, 56.9 mW of it in the macros | r14, sign-off |
| coverage | 90% of lines and branches | 99.5% and 98.5% | r14, sign-off |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | 96.7% and 90.0% | r14, sign-off |
| global route overflow | 0 | 0, with a quarter of each layer kept back | r14 |
| detailed route, DRC, LVS, antennas | clean | 0 router violations, 0 antenna violations (router's check; the kit has no antenna rules for sign-off), DRC clean beyond the stock cells' 46,298 markers, LVS passes | r14, sign-off |
| drop revision, starting utilization | at most 56% | 53.65% | q06, `check_floorplan` |
| drop revision, cells | about 8% over the base | 59,183 synthesized, 14.9% over the base's 51,512 (over the estimate; cause in the specification, section Store-queue index rewrite, Timing); 71,107 placed | q06, sign-off |
| drop revision, setup | WNS >= 0 | +1.4 ps at SS, +99.2 ps at TT, +141.2 ps at FF, mode func; shift +900.9 ps at SS | q06, sign-off |
| drop revision, hold | >= 0 at every corner | +5.4 ps at FF, +13.3 ps at TT, +22.4 ps at SS, both modes | q06, sign-off |
| drop revision, clocks | port skew 62.5 ps, clock pin slew 60 ps at TT | port skew 58.8 ps (plan 50 missed at SS, TT and FF: 58.8, 53.6, 50.9), insertion 385.8 ps, spread 117.8 ps (plan 100 missed); clock slew 45.3 ps | q06, sign-off and `clock_figures` |
| drop revision, data slew | 320 ps | no pin over | q06, sign-off |
| drop revision, final utilization, SLVT | at most 28% SLVT | 60.9%, 2.55% SLVT | q06, sign-off and `check_vt` |
| drop revision, IR drop, power | 3% a rail, 2.5% for the block | 2.329% (16.3 mV), 75.6 mW | q06, sign-off |
| drop revision, DRC, LVS | clean | DRC clean beyond the stock cells' 47,929 markers, LVS passes, 0 router violations | q06, sign-off |
| drop revision, fill, empty, return | 256, 256, 6 cycles | 256, 256, 5 cycles with 48 slice stores | drop bench `test=sqr_workload` |
| sign-off, base | SIGNOFF PASS | PASS, and PASS with the release bars at 7d2d72f | r14, release 1.0 |
| sign-off, drop | SIGNOFF PASS | PASS with the release bars at 7d2d72f (q06's own run failed only on the pending row that it cleared) | q06, release 1.0 |

RTL freeze is declared at commit a639a4b. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

The mutant survivors are listed by the sign-off command. Runs r12, r13 and r14
leave 4, 98 and 107. Mutants 98 and 107 of the release draw are proved equivalent at the ports
(`make equivalence`), with the fields of empty lanes left out of the
comparison and the drain's program order assumed. Each proof's patch is
first traced to the draw: read by the draw's own read script, the patched RTL
is proved sequentially equivalent to the draw's mutated design with that
mutant selected, over the whole block from a start of zeros. Mutant 98's
patch must also fail against the draw without its mutant, and does; this was
not run for the other patches (for mutant 4's, `dprove` found no
counterexample in 27 minutes and was stopped). Mutant 98 inverts the lane
1 write enable of `pass_valid[6]`, and mutant 107 holds the lane 2 write
enable of `pass_valid[12]` on. The caught mutant 105 is traced the same way,
and its proof must end with a counterexample.

Mutant 4 holds `compare_restore` at 1 in the checkpoint unit. A mispredict
with `mispredict_restore` low reads no row, and no branch writes its row in
the mispredict's read cycle, so the macros are not enabled and the fakeram
model gives an unknown read word at the compare. The mutant restores instead of starting
a pass only when that word holds the mispredict's age and the row that it
names is valid. Its proof takes the checkpoint unit alone, with every input
free, the macros cut out and their read words as inputs shared by both
versions, and compares every output in every cycle from a start of zeros. It
assumes that a word read in the cycle after one without enable does not hold
the age that it is compared with, and it shows that the original never
compares such a word. The proof must fail when a branch may write its row in
the read cycle of a mispredict, because the compare then sees a word that the
macro has read. The patch is traced to the draw like the others. The result
rests on the model's unknown word. A macro whose read word held its last
value, or read as zero, while not enabled could give the compare a valid
row's age, and the mutant would then restore.

The sign-off's own check compares every output in every cycle, with the
macros' read words free, and proves none of the three survivors equal, so
they stay survivors. The drop's survivors 97 and 107 are the same mutations
at the drop's line numbers, traced and proved in the same way
(`make sqr-equivalence`). `make equivalence` takes about 34 minutes with
`make -j2`, and `make sqr-equivalence` about 28.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `slb.sv` is the top |
| `model/` | reference model (`slb_model.sv`), macro models, Murphi protocol models |
| `tb/` | self-checking top-level bench |
| `tests/` | the open case bench, and bad inputs for the project's own checks (`tests/cases/`) |
| `constraints/` | SDC by clock and interface, with one file for each mode |
| `flow/` | Yosys and OpenROAD scripts, one for each stage |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks, CI steps and the layout picture |
| `doc/` | specification, interface, design review and protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
| `eco/` | the final RTL drop, revision `slb_sqr`, as patches to the RTL, model, bench, protocol models and seven flow scripts, with its design file and make targets |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog 13,
KLayout's Python module, the ASAP7 platform of OpenROAD-flow-scripts under
`/opt/orfs/flow/platforms/asap7`, and the machine's `signoff` command, which is
the project's sign-off. `make model` and `make sqr-model` also need Rumur (Debian package
`rumur`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's function checks, the flow through placement, sign-off's early run and the own checks |
| `make synth`, `make floorplan`, `make place`, `make grt` | the flow to placement, and a trial global route of the placed design |
| `make scan`, `make cts`, `make groute`, `make route`, `make eco`, `make eco_hold`, `make swap`, `make final`, `make gds`, `make views` | the stages after placement, each saving a database under `build/slb/`; `make eco` extracts the routed database, swaps threshold voltages, spreads clock buffers off crowded rails, repairs slew, adds hold delay cells and routes again, `make eco_hold` mends hold and far-end slew on that extraction and routes the new nets, and `make swap` swaps threshold voltages on the last extraction |
| `make signoff` | every revision from a clean checkout: `make slb-signoff`, `make sqr-signoff`, `make liveness-signoff` and `make sqr-liveness-signoff`; release 1.0 ran it as `make signoff SQR_BUILD=build/q05`, the folder of runs q05 and q06, before the later revisions existed |
| `make liveness-*`, `make sqr-liveness-*` | the stages, the function checks (`-function`), the floorplan check (`-check`) and the sign-off (`-signoff`) of `slb_liveness` and `slb_sqr_liveness`, in `build/liveness` and `build/sqr_liveness` (`LIVE_BUILD=` and `SQR_LIVE_BUILD=` name others) |
| `make liveness-case`, `make open-cases` | the directed B-6 case on the base's RTL and the S-2 and S-5 case, each passing only when its case fails as the design review states (outside CI) |
| `make slb-signoff` | the base: every stage, the whole sign-off and the own checks |
| `make sqr-src` | the drop revision's sources: a copy of the committed tree with `eco/sqr/*.patch` applied, in `build/sqr/src` |
| `make sqr-synth`, `make sqr-floorplan`, `make sqr-place` ... `make sqr-gds`, `make sqr-views` | the drop's stages in `build/sqr/` (`SQR_BUILD=` names another folder), its floorplan taken from the base's floorplan database; the drop's flow patch moves far leaf drivers of the tree to their registers and ends the swap stage with a last hold repair by delay cells on the routed database; the drop routes on `SQR_ROUTE_THREADS` (7) threads, as its recorded runs did |
| `make sqr-check` | the floorplan check of the placed drop against the base's floorplan, and again on a damaged copy, where it must fail |
| `make sqr-signoff` | the drop's whole sign-off (`signoff/slb_sqr.toml`) and own checks |
| `make sqr-model` | the drop's protocol models |
| `make sqr-equivalence` | the equivalence proofs of the drop's two rename survivors, traced to the draw, and a refutation of a caught mutant (about 28 minutes with `-j2`) |
| `make model` | the protocol models (outside CI) |
| `make equivalence` | the equivalence proofs of three mutant survivors, traced to the draw, and the refutations that must fail (outside CI, about 34 minutes with `-j2`) |
| `signoff run signoff/slb.toml -D build=build/slb` | the whole sign-off of a built database |

`build/` may be a link to a folder of its own. A stage is rebuilt when the
content of its inputs changes.

Items that are not met stand in `signoff/pending`, one row each with its
figure and cause. The project's own checks are:

| Check | What it holds | Where it runs |
|---|---|---|
| `scripts/check_floorplan.tcl` | utilization, fence, keep-outs, pin sides, macro orientation, layers and scan flops; the scan chain plan on the placed database, the stitched chains on the final one; for the drop, outline, pins, macros, grid and fence equal to the base's floorplan database | CI (placed), `make signoff` (final), `make sqr-check` (drop, placed) |
| `scripts/clock_figures.tcl` | the clock plan's budget on extracted parasitics: insertion delay and register spread at SS, port registers within 50 ps of the mean at SS, TT and FF | `make signoff` (final) |
| `scripts/check_vt.py` | SLVT share, at most 28% of cells | CI (placed), `make signoff` (final netlist) |
| `scripts/reset_x.py` | no control output unknown after each reset, in a four-state Icarus run of the RTL | CI |
| `scripts/scan_flush.py` | a pattern shifted through each of the 17 chains returns after the chain's length, with its inversion | `make signoff` (final netlist) |

Each is seen to fail on a bad input from `tests/cases/` (a damaged
floorplan and chain plan, a drop floorplan with a macro, a pin and a strap
moved, an SLVT-heavy netlist, the RTL with one reset taken
out, a netlist with two chain links broken). `clock_figures.tcl` failed on run
r10's final database (spread 126.6 ps, port registers 83.1 ps from the mean
at SS). `make signoff` rebuilds every stage to the GDS and the hand-off
views, then runs the sign-off command (which adds its figures to
`runs/signoff.csv`), the scan flush, the reset simulation, `check_vt` on the
final netlist, and `check_floorplan` and `clock_figures` on the final
database.
