# Brunnera-SB

Brunnera-SB is the integrity store buffer between the L2 write-back path and
the encryption engine of one DDR5 channel. It takes one 64-byte line per
cycle at 900 MHz, merges writes to the same line and key in a 48-entry table,
and drains the oldest ready line to the engine with its stored MAC, its next
version and an ownership check, at one line every two cycles when the tags
hit. Ownership and integrity words are cached in eight single-port SRAMs and
filled from the memory controller; line data sits in nine two-port SRAMs. A
thermal and droop monitor sits inside the block as a black box. The block is
hardened flat in ASAP7 with OpenROAD-flow-scripts.

![routed layout](runs/brunnera_sb_routed.png)

The block is **not signed off**. Release 1.1 (tag `v1.1`, run record
`runs/release_1_1.rst`) added two ECO rounds (commits 665f1a7 and bcff810)
on top of release 1.0's databases (tag `v1.0`, record `runs/release_1_0.rst`,
frozen RTL of commit 72ae4dc), each on sign-off's parasitics of the round
before, keeping the clock nets' wires. The whole sign-off run with `--record`
on the third round's database (flow of bcff810) gave **SIGNOFF FAIL**: 25
checks pass; setup and hold now pass at every corner in both modes and every
clock check passes, so `slack` and `clocks` failed only on their stale pending
rows, removed after the run; one class stays open in `signoff/pending`: slew
over the limit on 12 pins at SS and 60 at FF (worst 343 ps against 320 ps),
scan enable pins of one leaf. The die outline is 222.588 x 186.570 um
(41,528 um2), within the locked goal.

The test command is `make ci` (run by `.ci/run`).

## Targets and results

Routed figures come from the release 1.1 run: release 1.0's routed database
and first ECO round (flow of d9caf39), the second and third ECO rounds (flow of
bcff810) and the whole sign-off run with `--record` on the third round's
database; the figures marked "before the ECO" come from release 1.0's whole
sign-off run on the routed database. The other rows come from CI and the release run, as named. Timing
through the SRAMs rests on their typical-only views and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| accept rate | at most 1000 cycles per kline | 1000 | signoff `bench`, workload, release run |
| drain rate, tags hitting | at most 2000 cycles per kline | 2000 | signoff `bench`, workload, release run |
| bench runs | all pass | 16 of 16 | signoff `bench`, release run |
| coverage | 90% of lines and branches | 100% and 99.7% | signoff `coverage`, release run |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 20 of 20 | signoff `mutants`, release run |
| core clock at SS after global placement | worst setup slack no worse than -56 ps | +9.3 ps pinned to three cores (CI of bcff810, cores 12-14); -46.0 ps pinned to four or eight cores (CI of d9caf39, release run): the placement database depends on the cores a run is pinned to (record of release 1.1) | CI, clean clones |
| early sign-off of constraints and taps | pass | pass (placement, exceptions, sdc, constrained) | signoff `--early`, CI |
| utilization at floorplan | 54% | 53.99% | CI |
| aspect | 1:1 to 1.5:1 | 1.19 (222.588 x 186.570 um) | CI |
| die area | at most 41,530 um2 (goal) | 41,528 um2 | signoff `goals`, release run |
| cells, synthesized | the locked `cells` setting of 96,000, and the size check allows 1.5 times that | 69,607 at `ENTRIES = 48`, the lowest accepted value (signoff `size` passes) | release run |
| cells after the clock tree | | 77,845 (3,484 hold cells, 2,310 clock tree cells), 57.1% utilization | release run |
| scan | chains within one domain, at most 1,000 flops | 19 chains of 603 to 822 on `clk_core` cut from whole clock leaves, one of 76 on `clk_reg`; 12,084 of 13,461 hops inside one leaf | release run, floorplan check in CI |
| port registers | within 30 um of their pins (specification, port registers) | 1,695, farthest 27.9 um; 200 ports have none of their own | floorplan check, release run |
| global routing | no overflow | 0 overflow after 11 extra iterations, 1,108,115 um | release run |
| detailed routing | no marker | 0 after the third ECO round's route (9 iterations), 943,943 um, 918,425 vias | release 1.1 run, signoff `routing` |
| setup at SS, TT, FF | not negative | +0.2, +121.4, +181.6 ps (func); +149.6 ps at SS in shift; -29.5 ps after the first round, -59.1 ps (124) before the ECO | signoff `slack` (passes; the run failed it on its stale pending row) |
| hold at SS, TT, FF | not negative | +28.3, +16.8, +9.2 ps (both modes); -16.5 ps at FF after the first round, -2.6 ps before the ECO | signoff `slack` |
| output setup at SS | not negative | +42.9 ps; the `eng_data` registers sit at their pins | signoff `slack` |
| slew and capacitance | Liberty's limits | slew over 320 ps on **12 pins** at SS, 12 at TT, **60** at FF (worst 343 ps at FF; 188 at SS after the first round, 834 before the ECO); capacitance passes | signoff `electrical` (open) |
| clock pin slew at TT | at most 60 ps | 48.3 ps | signoff `clocks` |
| port registers from the clock mean | 5% of the period (55.6 ps) | 47.5 ps at SS; 77.0 ps after the first round, 66.4 ps before the ECO | signoff `clocks` (passes; the run failed it on its stale pending row) |
| `clk_core` skew at SS | aim of 60 ps (closure issue) | 131.9 ps (123.0 before the ECO); the aim is not met | signoff `clocks` |
| static IR drop | at most 3% per rail | 1.62% VDD, 1.46% VSS | signoff `ir` |
| DRC | no class beyond a stock block's | 0 judged markers | signoff `drc` |
| LVS, placement, grid, macros, routing, power, gatesim, equivalence, crossings, rtl, structure, design, corners, parasitics, constraints, sdc, exceptions, goals | pass | pass | signoff, release run |
| power on the workload | | 118.8 mW (most of it the SRAM and monitor figures, an estimate) | signoff `power`, release run |
| drop at the monitor's supply pins | at most 1% | 0.10% VDD, 0.09% VSS | `scripts/check_monitor_ir.py`, release run |
| droop path | at most 400 ps | 37.9 ps at SS, extracted | `scripts/check_droop_delay.tcl` and signoff `slack`, release run |
| SLVT share | at most 35% of cells | 11.8% of 78,254 | `scripts/check_vt_share.py`, release run |
| monitor keep-out | 3 um, no M1 to M4 wires over it | clean (79,982 routed nets) | `scripts/check_monitor_keepout.py`, release run |
| scan shift, reset to known outputs | every chain, no unknown control output | 20 chains shift, control outputs known | `scripts/scan_shift.py`, `scripts/reset_x.py`, release run |
| Liberty model against its SDC | port arcs meet | SS +46.2 / +28.7 ps, FF +198.7 / +13.1 ps (max / min) | OpenSTA on the views, release run record |

![static drop on VDD](runs/brunnera_sb_drop_vdd.png)

The drop map of VDD (scale 0 to 2.5%) comes from the release run's whole
sign-off run (`make drop-map`).

Rows that name "release run" without a number are release 1.0's figures; the
seven own checks passed again on the third round's database in the release 1.1
run, but their figures there were not read into this table. The layout picture
and the drop maps are release 1.0's.

### Closed and open

Closed: the specification and interface, both protocol models, the RTL and
its bench (coverage and mutants), the constraints of both modes, scan with
chains cut from whole clock leaves, port registers at their pins and in their
clock window, the power grid (no deck marker, 1.6% drop), global and detailed
routing without markers, the GDS, setup and hold at every corner in both
modes, clock slew, the hand-off views and integration reports, and the checks
above that pass.

Open, in `signoff/pending` with its figure:
- slew on 12 pins at SS and 60 at FF (worst 343 ps): scan enable pins on a
  leaf of the scan enable tree that no ECO round split, whose wire grew when
  the third round routed the signal nets afresh. The tree is built at
  placement without a fanout bound; a bound on the whole design there cost
  190 ps at the tree stage (record of release 1.1), so the next step is to
  build the scan enable tree by place at placement, as the ECO rounds split it.

Not met and not a sign-off check: the `clk_core` skew aim of 60 ps (131.9 ps)
and the hold cell aim of about 3,000 (3,826).

## Release 1.1

Tag `v1.1`. The hand-off files of release 1.0 (below), rebuilt by `make views`
from the third ECO round's database (variant `eco3`). Open: slew, above; the
block is not signed off and `signoff run --release` was not run.

## Release 1.0

Tag `v1.0`. Delivered, built by `make views` and never committed: the GDS
(SRAMs and monitor as empty cells), the abstract LEF (supply pins on M9, an
obstruction on M1 to M9 over the whole outline), Liberty models at SS, TT and
FF for `func`, the netlist with and without supply connections, the SPEF of
each corner from sign-off's extraction, the SDC of both modes, the monitor's
views, and the integration reports (`build/flow/view_reports`; summaries in
`runs/release_1_0_reports.txt`). The file list with sizes and the checks run
on the views are in the run record; what the parent must provide is in
`doc/integration.rst`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file, top `brunnera_sb` |
| `tb/` | self-checking testbench |
| `model/` | Python reference model, Murphi protocol models |
| `views/` | SRAM simulation models; the monitor's LEF, Liberty and model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and the floorplan, pin, grid, scan, clock, ECO and view scripts |
| `scripts/` | the project's own checks |
| `tests/cases/` | bench inputs and the planted faults of the own checks |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `runs/` | table of runs, run records, layout pictures and the recorded sign-off figures |

## Tools

The project needs the installed `signoff` command (sign-off), OpenROAD-flow-scripts
with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, Python 3, and rumur for `make model`. The Debian package rumur
is the one used.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: synthesis, floorplan and global placement with the floorplan check and the early sign-off, beside signoff's lock, design, bench, coverage and mutant checks, and the reference model's tests |
| `make place` | the flow through global placement |
| `make final` | the flow to the routed database and GDS |
| `make views` | the three ECO rounds on the routed database and the hand-off views (GDS, LEF, Liberty of each corner, netlists, SPEF, SDC, the monitor's views), then the integration timing reports of each mode and corner |
| `make report-excerpt`, `make route-image` | the committed summaries of the integration reports and the committed picture of the routed block |
| `make drop-map` | the drop maps of both rails from the whole sign-off run's static analysis (`runs/`) |
| `make signoff` | everything above, then the whole sign-off run and the project's own checks (hours) |
| `make own-checks`, `make own-check-faults` | the project's own checks on the latest database, and each check on its planted fault |
| `make model` | the two Murphi models (outside CI, about five minutes) |

`build/` holds every result; `make` rebuilds it from committed files, and each
stage is redone when the content of its inputs changes.
