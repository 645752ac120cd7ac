# slb: long-latency-load slice buffer

`slb` holds the uops of one integer core that depend on an L2 miss. When a
source is poisoned by a miss, up to four uops a cycle leave the issue queue
into a 1,024-entry store, and their destination registers go back to rename.
When the miss returns, the slice is read in program order, re-renamed four uops
a cycle and sent back to rename. A 160-entry poison array answers eight
same-cycle lookups from the issue queue combinationally. The block is built in
ASAP7 with 15 fakeram macros for 800 MHz at SS (0.63 V, 100 C).

<img src="runs/r07_route.png" width="480" alt="routed layout of slb, run r07">

Routed layout of run r07: rename (blue) and two checkpoint rows on the west, the four bank columns of three macros each, the drain logic (green) between them, and the poison array (red) in its fence in the north-east corner beside the third checkpoint row.

## Status

The design is **not signed off**. The base revision is at full size (15
macros, 160 physical registers) and has been taken to GDS and through the
whole sign-off in both modes (run r07, on the RTL of commit 92993dc). That run
passed placement, routing, antennas, DRC, LVS, equivalence, gate-level
simulation, crossings, power and IR drop, and missed setup at SS by 78.6 ps,
hold at FF by 2.5 ps and the port-register skew by 10 ps. The RTL is frozen at
commit a639a4b, which shortens r07's failing path classes. Run r08 on that RTL
reached +0.7 ps at SS after setup repair at global route, lost it to the hold
repair (-55.3 ps), and was stopped in detailed routing, which converged
slowly. The cause taken forward is the clock tree, whose register arrivals
spread over 107 ps at SS, with the clock-gate branches among the late ones.
Every miss of r07 stands in `signoff/pending` with its figure and cause. The
final RTL drop (store-queue index rewrite) is not started.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk at SS, setup | 1.25 ns, WNS >= 0 | -78.6 ps routed and extracted (r07); +0.7 ps after setup repair and -55.3 ps after hold repair at global route (r08) | r07 sign-off, r08 |
| lookup path | 395 ps pin to pin | -4.0 ps routed (lookup_tag to lookup_epoch) | r07, sign-off |
| hold at FF | >= 0 | -2.5 ps, 4 endpoints | r07, sign-off |
| port-register skew | 5% of the period (62.5 ps) | 72.6 ps at SS | r07, sign-off |
| fill of 1,024 entries | 256 cycles | 256 cycles | bench `test=workload` |
| empty of 1,024 entries | 256 cycles | 256 cycles | bench `test=workload` |
| miss return to first reinsertion | 6 cycles | 5 cycles | bench `test=workload` |
| cells | about 47,000 | 46,605 logic cells, 54,336 synthesized, 63,088 placed | r07, sign-off |
| macros | 15 fakeram | 15 | r07 |
| outline | 1.6:1 | 240.6 x 150.4 um (1.60), 36,187 um2 | r07, sign-off |
| starting utilization | 51% | 51.0% | r07, floorplan |
| final utilization | | 56.4% | r07, sign-off |
| signal layers | M1 to M7 | M2 to M7 | r07, sign-off |
| SLVT share | at most 28% of cells | 2.3% after repair | r07 |
| global route overflow | 0 | 0 | r07 |
| detailed route, DRC, LVS, antennas | clean | clean | r07, sign-off |
| static IR drop | within 3% a rail | 1.52% (10.6 mV) | r07, sign-off |
| power on the workload | | 70.7 mW, 56.9 mW of it in the macros | r07, sign-off |
| coverage | 90% of lines and branches | 99.5% and 98.5% | sign-off's coverage check at a639a4b |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | 27 of 30, 16 of 20 | sign-off's mutant check at a639a4b |
| sign-off | SIGNOFF PASS | FAIL in r07 on timing, clocks, electrical and structure | r07 |

RTL freeze is declared at commit a639a4b. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

The mutant survivors are listed by the sign-off command. Three over all
modules and four in control logic survive; each changes nothing at the ports
under legal traffic by the bench's reading, and none is proven equivalent.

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

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog 13,
KLayout's Python module, the ASAP7 platform of OpenROAD-flow-scripts under
`/opt/orfs/flow/platforms/asap7`, and the machine's `signoff` command, which is
the project's sign-off. `make model` also needs Rumur (Debian package
`rumur`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's function checks, the flow through placement, sign-off's early run and the own checks |
| `make synth`, `make floorplan`, `make place`, `make grt` | the flow to placement, and a trial global route of the placed design |
| `make scan`, `make cts`, `make groute`, `make route`, `make final`, `make gds`, `make views` | the stages after placement, each saving a database under `build/slb/` |
| `make signoff` | every stage from a clean checkout, the whole sign-off and the own checks |
| `make model` | the protocol models (outside CI) |
| `signoff run signoff/slb.toml -D build=build/slb` | the whole sign-off of a built database |

`build/` may be a link to a folder of its own. A stage is rebuilt when the
content of its inputs changes.

Items that are not met stand in `signoff/pending`, one row each with its
figure and cause. The project's own checks are:

| Check | What it holds | Where it runs |
|---|---|---|
| `scripts/check_floorplan.tcl` | utilization, fence, keep-outs, pin sides, macro orientation, layers and scan flops on the placed database | CI |
| `scripts/check_vt.py` | SLVT share, at most 28% of cells | CI (placed), `make signoff` (final netlist) |
| `scripts/reset_x.py` | no control output unknown after each reset, in a four-state Icarus run of the RTL | CI |
| `scripts/scan_flush.py` | a pattern shifted through each of the 17 chains returns after the chain's length, with its inversion | `make signoff` (final netlist) |

Each is seen to fail on a bad input from `tests/cases/` (a damaged
floorplan, an SLVT-heavy netlist, the RTL with one reset taken out, a
netlist with two chain links broken). `make signoff` rebuilds every stage to
the GDS and the hand-off views, then runs the sign-off command, the scan flush
and the reset simulation, and `check_vt` on the final netlist.
