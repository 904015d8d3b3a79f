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

Main's RTL and constraints (commit 0037c29 and later) are signed off on the
third layout of the mends (run records `runs/mends_layout_third.rst` and
`runs/mends_layout_third_rounds.rst`): the whole sign-off run on the fourth ECO
round's database (the files of 1818d92 without `signoff/pending`, as main now
holds them) gave **SIGNOFF PASS** (28 checks pass; frozen, antenna,
rebuilt, levels, faults and record not applicable), with setup +9.8 ps at SS
and hold +3.1 ps at FF, and all nine own checks passed on it. That layout is
the second layout's build brought forward to 2c5f876 and run again from the
tree stage, then four ECO rounds, each on the round before's database with
sign-off's parasitics of it: the first round of 7fee554, the second of
652ea72, the third of 295f06f and the fourth of 1818d92. The stages ran in one
build folder; the second to fourth rounds ran the commands that `make -n`
printed, since make would have run the earlier rounds again with the later
script, and no rebuild from an empty `build/` at 1818d92 was run. The die
outline is 221.886 x 186.030 um (41,277 um2), within the locked goal.
`signoff run --release` was not run on this layout, so no release names it.

Against release 1.2, main's RTL counts an install or a conversion that waits
for a way once, in the attempt that writes (it counted each attempt), an idle
D3 stage no longer counts `CORRECTED` or sets `ecc_corrected` from its
power-up state, the D3 hit assertions are checked only while D3 holds a
lookup, and the constraints budget 20 ps of skew between the `clk_core` and
`clk_reg` pins on every path between the domains. Release 1.2's layout has
the first two faults and was closed without the pin skew budget.

Release 1.2 (commit 40ee10d, run record `runs/release_1_2.rst`) is the last
release: `make signoff SIGNOFF_ARGS=--release` at 6e0abf0 gave SIGNOFF PASS
(29 checks pass), and all seven own checks passed. It closed by five ECO rounds
(commits 678b0f8 and adbe56d on top of release 1.1 at d4efbbd, and release 1.0
at 0b59926, frozen RTL of commit 72ae4dc).

Main's flow is release 1.3's one-pass flow (record `runs/one_pass_flow.rst`):
the clock tree balanced from the root down, the scan enable tree rebuilt from
the clock leaves with bounded fanout, the two-port SRAMs' write clock ahead of
the registers so that their write pins need no hold cells, slew repaired with a
10% margin from placement on, and ECO rounds on sign-off's parasitics. Its
first rebuild (commit b344207, record `runs/rebuild_1_3_first.rst`) has not
passed sign-off. The table below keeps release 1.2's figures, of the RTL
before the mends; the signed-off figures of the mends' layout follow it.

The test command is `make ci` (run by `.ci/run`).

## Targets and results

Routed figures come from the release 1.2 run (record `runs/release_1_2.rst`):
release 1.0's routed database and first ECO round (flow of d9caf39), release
1.1's second and third rounds (flow of bcff810), the fourth and fifth rounds
(flows of 678b0f8 and adbe56d) and the whole sign-off run with `--record` on
the fifth round's database; "before the ECO" names release 1.0's whole
sign-off run on the routed database. The other rows come from CI and the
release runs, as named. Timing through the SRAMs rests on their typical-only
views and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| accept rate | at most 1000 cycles per kline | 1000 | signoff `bench`, workload, release run |
| drain rate, tags hitting | at most 2000 cycles per kline | 2000 | signoff `bench`, workload, release run |
| bench runs | all pass | 16 of 16 | signoff `bench`, release run |
| coverage | 90% of lines and branches | 100% and 99.7% | signoff `coverage`, release run |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 20 of 20 | signoff `mutants`, release run |
| core clock at SS after global placement | worst setup slack no worse than -56 ps | +9.3 ps pinned to three cores (CI of adbe56d and of bcff810, cores 12-14); -46.0 ps pinned to four or eight cores (CI of d9caf39, release run): the placement database depends on the cores a run is pinned to (record of release 1.1) | CI, clean clones |
| early sign-off of constraints and taps | pass | pass (placement, exceptions, sdc, constrained) | signoff `--early`, CI |
| utilization at floorplan | 54% | 53.99% | CI |
| aspect | 1:1 to 1.5:1 | 1.19 (222.588 x 186.570 um) | CI |
| die area | at most 41,530 um2 (goal) | 41,528 um2 | signoff `goals`, release run |
| cells, synthesized | the locked `cells` setting of 96,000, and the size check allows 1.5 times that | 69,607 at `ENTRIES = 48`, the lowest accepted value (signoff `size` passes) | release run |
| cells after the clock tree | | 77,845 (3,484 hold cells, 2,310 clock tree cells), 57.1% utilization | release run |
| cells after the last ECO round | | 78,720 placed (3,830 hold cells by name), cell area 11,794 um2, 57.6% utilization | signoff `placement`, release 1.2 run |
| scan | chains within one domain, at most 1,000 flops | 19 chains of 603 to 822 on `clk_core` cut from whole clock leaves, one of 76 on `clk_reg`; 12,084 of 13,461 hops inside one leaf | release run, floorplan check in CI |
| port registers | within 30 um of their pins (specification, port registers) | 1,695, farthest 27.9 um; 200 ports have none of their own | floorplan check, release run |
| global routing | no overflow | 0 overflow after 11 extra iterations, 1,108,115 um | release run |
| detailed routing | no marker | 0 after the fifth ECO round's route (4 iterations on the 91 changed nets), 944,673 um, 919,689 vias | release 1.2 run, signoff `routing` |
| setup at SS, TT, FF | not negative | +7.7, +121.4, +181.6 ps (func); +176.7 ps at SS in shift; +0.2 ps after the third round, -29.5 ps after the first, -59.1 ps (124) before the ECO | signoff `slack` |
| hold at SS, TT, FF | not negative | +28.0, +16.6, +9.6 ps (both modes); -16.5 ps at FF after the first round, -2.6 ps before the ECO | signoff `slack` |
| output setup at SS | not negative | +62.1 ps (`mac_ready`); the `eng_data` registers sit at their pins | signoff `slack` |
| slew and capacitance | Liberty's limits | no pin over: worst 291.7 ps at SS, 275.6 at TT, 286.3 at FF (21 pins at FF after the fourth round, 60 after the third, 292 after the first, 834 at SS before the ECO); capacitance passes | signoff `electrical` |
| clock pin slew at TT | at most 60 ps | 48.1 ps | signoff `clocks` |
| port registers from the clock mean | 5% of the period (55.6 ps) | 47.9 ps at SS; 77.0 ps after the first round, 66.4 ps before the ECO | signoff `clocks` |
| `clk_core` skew at SS | aim of 60 ps | 132.7 ps (123.0 before the ECO); the aim is not met | signoff `clocks` |
| static IR drop | at most 3% per rail | 1.62% VDD, 1.46% VSS | signoff `ir` |
| DRC | no class beyond a stock block's | 0 judged markers | signoff `drc` |
| LVS, placement, grid, macros, routing, power, gatesim, equivalence, crossings, rtl, structure, design, corners, parasitics, constraints, sdc, exceptions, goals | pass | pass | signoff, release run |
| power on the workload | | 118.8 mW (most of it the SRAM and monitor figures, an estimate) | signoff `power`, release 1.2 run |
| drop at the monitor's supply pins | at most 1% | 0.10% VDD, 0.09% VSS | `scripts/check_monitor_ir.py`, release run |
| droop path | at most 400 ps | 37.9 ps at SS, extracted | `scripts/check_droop_delay.tcl` and signoff `slack`, release run |
| SLVT share | at most 35% of cells | 11.8% of 78,254 | `scripts/check_vt_share.py`, release run |
| monitor keep-out | 3 um, no M1 to M4 wires over it | clean (79,982 routed nets) | `scripts/check_monitor_keepout.py`, release run |
| scan shift, reset to known outputs | every chain, no unknown control output | 20 chains shift, control outputs known | `scripts/scan_shift.py`, `scripts/reset_x.py`, release run |
| Liberty model against its SDC | port arcs meet | SS +46.2 / +28.7 ps, FF +198.7 / +13.1 ps (max / min) | OpenSTA on the views, release run record |

### Signed-off layout of the mends

Figures of the whole sign-off run on the fourth ECO round's database of the
third layout of the mends (commit 1818d92, record
`runs/mends_layout_third_rounds.rst`, `runs/signoff.csv` written by its
`--record`), and of `make own-checks` on the same database.

| target | specification | measured | run |
|---|---|---|---|
| bench; coverage; mutants | all pass; 90% of lines and branches; 26 of 30, 14 of 20 in control logic | 16 of 16 (1000 and 2000 cycles per kline); 100% and 99.7%; 90% and 100% | signoff `bench`, `coverage`, `mutants` |
| setup at SS, TT, FF | not negative | +9.8, +121.5, +172.0 ps (func); +114.3 ps at SS in shift; -3.6 ps after the third round, -13.4 after the second, -20.4 after the first, -79.3 routed before the ECO | signoff `slack` |
| hold at SS, TT, FF | not negative | +17.1, +13.8, +3.1 ps (both modes) | signoff `slack` |
| output setup at SS; output hold at FF | not negative | +34.9 ps (`mac_ready`); +34.5 ps | signoff `slack` |
| slew and capacitance | Liberty's limits | no pin over: worst slew 285.5 ps at SS, worst capacitance 15.8 fF | signoff `electrical` |
| clock pin slew at TT | at most 60 ps | 45.6 ps | signoff `clocks` |
| port registers from the clock mean | 5% of the period (55.6 ps) | 43.1 ps at SS, 49.1 ps at FF | signoff `clocks` |
| `clk_core` skew at SS | aim of 60 ps | 71.1 ps; the aim is not met | signoff `clocks` |
| paths between `clk_core` and `clk_reg` | meet with 20 ps of pin skew budgeted | worst hold +19.8 ps at FF, worst setup +211.9 ps at SS | `scripts/check_clock_pin_skew.tcl` |
| cells; utilization; die | die at most 41,530 um2 (goal) | 78,533 placed, 11,896 um2, 58.2%; 68,006 synthesized (sign-off's count); 41,277 um2 | signoff `placement`, `size`, `goals` |
| routing; DRC; LVS | no marker; no class beyond a stock block's; pass | 0 router violations, 1,010,890 um, 981,016 vias; 0 judged markers; pass | signoff `routing`, `drc`, `lvs` |
| static IR drop | at most 3% per rail | 1.64% VDD, 1.44% VSS | signoff `ir` |
| drop at the monitor's supply pins | at most 1% | 0.10% VDD, 0.09% VSS | `scripts/check_monitor_ir.py` |
| droop path | at most 400 ps | 37.7 ps at SS, extracted | `scripts/check_droop_delay.tcl` |
| SLVT share | at most 35% of cells | 13.4% of 78,533 | `scripts/check_vt_share.py` |
| Liberty model against its SDC | port arcs meet | FF +189.8 / +30.9 ps (setup / hold) | own check `liberty-model` on the views of `make views` |
| power on the workload | | 119.6 mW (2.39 mW leakage; most of it the SRAM and monitor figures, an estimate) | signoff `power` |
| equivalence, gatesim, rtl, lock, placement, grid, macros, structure, design, crossings, corners, parasitics, constraints, sdc, exceptions | pass | pass | signoff |

![static drop on VDD](runs/brunnera_sb_drop_vdd.png)

The drop maps of both rails (scale 0 to 2.5%) come from this sign-off run
(`make drop-map`), and the layout picture at the top from the fourth round's
database (`make route-image`).

Rows of the release 1.2 table that name "release run" without a number are
release 1.0's figures; the seven own checks passed again on the fifth round's
database in the release 1.2 run, but their figures there were not read into
that table.

### Closed and open

Closed: the specification and interface, both protocol models, the RTL and
its bench (coverage and mutants), the constraints of both modes, scan with
chains cut from whole clock leaves, port registers at their pins and in their
clock window, the power grid (no deck marker, 1.6% drop), global and detailed
routing without markers, the GDS, setup, hold and slew at every corner in both
modes, clock slew, the hand-off views and integration reports, and the checks
above that pass. The mends of main's RTL and constraints are signed off on the
fourth ECO round of their third layout, and `signoff/pending` holds no row
(the file is removed, as release 1.2 left it).

Not met, and no sign-off check: the `clk_core` skew aim of 60 ps (71.1 ps on
the signed-off layout of the mends, 132.7 ps in release 1.2) and the hold
cell aim of at most 3,000 (3,116 instances named `hold*` in the fourth round's
netlist, 3,830 in release 1.2).

Open on main:

- No release names the signed-off layout of the mends: `signoff run
  --release` was not run on it, and the hand-off views of its `make views`
  step were built in the run's folder and not delivered.
- The layout was built stage by stage in one folder across commits (2c5f876
  for the stages up to the tree and after it, 7fee554, 652ea72, 295f06f and
  1818d92 for the four ECO rounds); a `make signoff` from an empty `build/` at
  1818d92 would make all four rounds with that commit's script, and was not
  run.
- `clk_reg` arrives 61.5 ps before `clk_core`'s mean at SS on that layout,
  where the specification plans 10 ps; every path between the domains meets
  setup and hold with the 20 ps pin skew budget.
- The ECO rounds' estimates of changed nets read 5.5 to 38.5 ps optimistic at
  sign-off (record of the rounds); each round was judged only by sign-off.
- Three of the 30 mutants survive the bench (signoff `mutants`, which passes
  at 90% and 100% in control logic; function checks of aed843c): the parity term
  inverted in the selection of `rtl/sb_secded_decode.sv` line 78 (ownership
  decoder 2), bit 0 of `difference_position` stuck at 1 (line 69, integrity
  decoder 3), and `a2_valid` stuck at 1 at the write enable of data bank 3
  (`rtl/sb_sram_64x64.sv` line 13). No test that kills them has been written
  yet, and none was shown equivalent.
- The aims of release 1.3, which waited behind the mends: a rebuild within five
  hours, the SRAM clock leads, area and power at or below release 1.2's, the
  power split, and the reorder of scan hops across leaves.

The four-state reset run enables every interrupt cause except droop, since
the monitor model raises its alarm from its trace whatever the enable, and a
set droop cause would hide an unknown `ecc_corrected` in `reg_irq`. The
droop cause is only required to be known there.

## Release 1.2

Commit 40ee10d. The hand-off files of release 1.0 (below), rebuilt by `make views`
from the fifth ECO round's database (variant `eco5`); integration report
summaries in `runs/release_1_2_reports.txt`. Signed off: `make signoff
SIGNOFF_ARGS=--release` at 6e0abf0 gave SIGNOFF PASS. The file list with sizes
is in the run record. The run judged databases built stage by stage in one
build folder across sessions, each stage redone only where its inputs' content
changed; a rebuild from an empty `build/` at that commit was not run (about
eight hours at twelve threads).

## Release 1.1

Commit d4efbbd. The hand-off files of release 1.0 (below), rebuilt by `make views`
from the third ECO round's database (variant `eco3`). Open then: slew; the
block was not signed off and `signoff run --release` was not run.

## Release 1.0

Commit 0b59926. Delivered, built by `make views` and never committed: the GDS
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
| `signoff/` | sign-off configuration and the specification's limits (open items go in `signoff/pending`, which release 1.2 and the signed-off layout of the mends removed with its last row) |
| `runs/` | table of runs, run records, layout pictures and the recorded sign-off figures |

## Tools

The project needs the installed `signoff` command (sign-off), OpenROAD-flow-scripts
with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, Python 3, and rumur for `make model`. The Debian package rumur
is the one used.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: synthesis, floorplan and global placement with the floorplan check, the clock pin skew check and the early sign-off, beside signoff's lock, design, bench, coverage and mutant checks, then the reference model's tests and the four-state reset run with its planted faults |
| `make place` | the flow through global placement |
| `make final` | the flow to the routed database and GDS |
| `make views` | the ECO rounds (the first on the routed database, each later one on the round before's) and the hand-off views (GDS, LEF, Liberty of each corner, netlists, SPEF, SDC, the monitor's views), then the integration timing reports of each mode and corner |
| `make report-excerpt`, `make route-image` | the committed summaries of the integration reports and the committed picture of the routed block |
| `make drop-map` | the drop maps of both rails from the whole sign-off run's static analysis (`runs/`) |
| `make signoff` | everything above, then the whole sign-off run and the project's own checks (hours) |
| `make own-checks`, `make own-check-faults` | the project's own checks on the latest database, and each check on its planted fault |
| `make model` | the two Murphi models (outside CI, about five minutes) |

`build/` holds every result; `make` rebuilds it from committed files, and each
stage is redone when the content of its inputs changes.
