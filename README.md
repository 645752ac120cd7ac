# slb: long-latency-load slice buffer

`slb` holds the uops of one integer core that depend on an L2 miss. When a
source is poisoned by a miss, up to four uops a cycle leave the issue queue
into a 1,024-entry store, and their destination registers go back to rename.
When the miss returns, the slice is read in program order, re-renamed four uops
a cycle and sent back to rename. A 160-entry poison array answers eight
same-cycle lookups from the issue queue combinationally. The block is built in
ASAP7 with 15 fakeram macros and closed at 800 MHz at SS (0.63 V, 100 C).

<img src="runs/r05_place.png" width="480" alt="placed layout of slb, run r05">

Placed layout of run r05: rename (blue) and two checkpoint rows on the west, the four bank columns of three macros each, the drain logic (green) between them, and the poison array (red) in its fence in the north-east corner beside the third checkpoint row.

## Status

The design is **not signed off**. The base revision is at full size (54,210
synthesized cells, 15 macros, 160 physical registers) and has been taken
through placement and global routing (run r05, commit 2e020b5). Scan stitching,
the clock tree, detailed routing, the GDS and the whole sign-off run have not
been run on this floorplan, so every layout, timing and deck check stands in
`signoff/pending`. The final RTL drop (store-queue index rewrite) is not
started. RTL freeze has not been declared.

What is closed: the interface and specification, the reference model and
bench (all 10 runs pass; the mutant check catches 26 of 30 over all modules
and 15 of 20 in control logic), the protocol models,
constraints for both modes, and global routing without overflow. Placed
timing at 1.25 ns at SS is met in run r05 (+1.0 ps) and missed by 2.5 ps in
run r06, within the 30 ps by which placements of one netlist differ. What is
open: timing with routed parasitics (-78.6 ps at global route in r06), hold, the routed layout, IR drop, DRC and LVS, coverage, and the
open cases of the design review (S-2, S-5, M-2, M-4).

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk at SS, setup | 1.25 ns, WNS >= 0 | +1.0 ps placed, -77.8 ps at global route (r05); -2.5 ps placed, -78.6 ps at global route (r06) | r05, r06 (estimated parasitics) |
| lookup path | 395 ps pin to pin | +4.8 ps placed, -9.9 ps at global route (r05); +7.4 ps and -0.7 ps (r06) | r05, r06 |
| hold at FF | >= 0 | not run on this floorplan | |
| fill of 1,024 entries | 256 cycles | 256 cycles | bench `test=workload` |
| empty of 1,024 entries | 256 cycles | 256 cycles | bench `test=workload` |
| miss return to first reinsertion | 6 cycles | 5 cycles | bench `test=workload` |
| cells | about 47,000 | 54,210 synthesized, 58,633 placed | r05 |
| macros | 15 fakeram | 15 | r05 |
| outline | 1.6:1 | 240.6 x 150.1 um (1.60) | r05 |
| starting utilization | 51% | 51.0% | r05 |
| signal layers | M1 to M7 | M2 to M7 at global route | r05 |
| SLVT share | at most 28% of cells | 3.0% | r05 |
| global route overflow | 0 | 0 | r05 |
| static IR drop | within 3% a rail | not run | |
| DRC, LVS, antennas | clean | not run | |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | sign-off's mutant check at 1fbc62a |
| sign-off | SIGNOFF PASS | not run in whole | |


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

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
KLayout's Python module, the ASAP7 platform of OpenROAD-flow-scripts under
`/opt/orfs/flow/platforms/asap7`, and the machine's `signoff` command, which is
the project's sign-off. `make model` also needs Rumur (Debian package
`rumur`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's function checks, the flow through placement, sign-off's early run and the own checks |
| `make synth`, `make floorplan`, `make place`, `make grt` | the flow's stages, each saving a database under `build/slb/` |
| `make model` | the protocol models (outside CI) |
| `signoff run signoff/slb.toml` | the whole sign-off |

`build/` may be a link to a folder of its own. A stage is rebuilt when the
content of its inputs changes.

Items that are not met stand in `signoff/pending`, one row each with its
figure and cause. The project's own checks are `scripts/check_floorplan.tcl`
(utilization, fence, keep-outs, pin sides, macro orientation, layers and scan
flops on the placed database) and `scripts/check_vt.py` (SLVT share); CI
shows each of them failing on a bad input from `tests/cases/`. The scan shift
simulation through every chain and the four-state reset simulation are not
written yet.
