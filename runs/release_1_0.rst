Release 1.0
===========

This is the release run: ``make signoff SIGNOFF_ARGS=--record`` on a clean clone with an empty home. It ran
in two sessions' worth of attempts, and this record gives both.

**The run of record** started on 2026-12-23 from a clean clone of commit 929f296 and built synthesis,
floorplan, placement, the tree, global and detailed routing and the final database on eight pinned cores
(``make final FLOW_CPUS=0-7 FLOW_THREADS=8``). Its databases are bit for bit those of the first attempt
below: the MD5 sums of ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_route.odb`` and
``6_final.odb`` are equal, so the figures of those stages below hold for both. The clone then moved forward
to commit d9caf39, whose changes after 929f296 touch only the ECO script, the view script, the Makefile's
view and excerpt targets and documents; every earlier stage's inputs kept their content, so their stamps
held and ``make signoff SIGNOFF_ARGS=--record`` ran the ECO, the views, the whole sign-off and the own
checks on twelve pinned cores (``FLOW_CPUS=0-11 FLOW_THREADS=12 SIGNOFF_CPUS=0-11 SIGNOFF_THREADS=12``).

**The first attempt** (2026-12-22, clean clone of 1e10c81, eight threads) reached the same final database.
Its ECO stage, which had never run before, stopped four times, and each fix was committed (table). Its log
shows a fifth stop, DRT-1231 in the ECO's detailed routing. A rehearsal of the ECO on a copy of that
database, with the ECO's new repairs (below), then stopped twice more at DRT-1231, which decided how the ECO
routes.

.. list-table::
   :header-rows: 1

   * - stop
     - cause
     - fix
   * - ODB-0359
     - the ECO moved the ``clk_reg`` reset synchronizer, which is now FIRM at the register port
     - the move is gone (baa9afd)
   * - RSZ-0089
     - the ECO session had no wire values for the nets that repair changes
     - the platform's values are loaded (f133a3f)
   * - RSZ-0074
     - rebuffering needs a net's global route, which a routed database read from disk lacks
     - setup repair by sizing and pin swaps only (9a04cba)
   * - DRT-0509
     - ``detailed_route`` no longer takes its own layer options
     - ``set_routing_layers`` ahead of it (a07011e)
   * - DRT-1231, three times
     - routing only the 412 to 617 changed nets, the router stopped in its third iteration at the SI pin of
       an untouched flop without an access point (``u_drain.g_decode[0].u_int.data[93]``, two cells from a
       new hold cell); clearing that cell's nets moved the stop to the SI pin of another flop
       (``u_cam.u_age.g_row[10].g_col[18].g_pair.row_first``)
     - every signal net loses its wires after the incremental global route, and detailed routing runs
       afresh on the database's guides (d9caf39), as the full route had run without a stop

Timing is at SS with OCV and uncertainty, hold at FF, both modes. Every figure through an SRAM rests on the
kit's typical-only views and is an estimate.

Placement and tree
------------------

Synthesis gave 69,607 cells. The port registers went to their pins before global placement::

   Port registers placed at their pins: 1695, farthest 27.9 um from its pin

After the tree, 4,790 of 13,461 scan hops stayed in one leaf, and 12,084 after the chains were cut again;
35 scan ports got a buffer. Hold repair after the tree found 2,282 endpoints and left 3,484 hold cells.

.. list-table::
   :header-rows: 1

   * - figure after the tree (placement parasitics)
     - SS
     - FF
   * - setup
     - -16.7 ps, 13 endpoints
     - +152.3 ps
   * - hold
     - +19.0 ps
     - +7.3 ps
   * - ``clk_core`` insertion mean, skew
     - 415.5 ps, 132.4 ps
     - 243.5 ps, 77.7 ps
   * - port register farthest from its clock's mean
     - 53.3 ps
     - within the same window

Global routing
--------------

Global routing ended without overflow after 11 extra iterations (3.6 minutes)::

   M2              558124        253252           45.38%             0 /  0 /  0
   M6              874719        340879           38.97%             0 /  0 /  0
   M7              886346         39741            4.48%             0 /  0 /  0
   Total          5016589       1654430           32.98%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1108115 um

Repair on global-route parasitics then took 40 minutes: 53 slew and 3 capacitance misses (7.5 minutes),
setup from -86.4 ps over 637 endpoints to +0.1 ps, and 133 hold buffers::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -86.420 |   -29251.1 |   -12669.8 |    637 | u_drain.u_fill_int.data\[84\]$_DFF_P_/D
    final |      13 |     171 |       50 |      3 |    12 |    +0.0% |    0.120 |   -27838.1 |        0.0 |      0 | u_miss.evict_addrs\[40\]$_DFFE_PP_/D

The stage closed at -3.1 ps (6 endpoints) at SS and +0.8 ps hold at FF, with 3,610 hold cells.

Detailed routing
----------------

Detailed routing took 100 minutes on eight threads and ended clean in its seventh iteration::

   [INFO DRT-0199]   Number of violations = 29312.
   [INFO DRT-0199]   Number of violations = 3754.
   [INFO DRT-0199]   Number of violations = 2750.
   [INFO DRT-0199]   Number of violations = 86.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 0.

It left 944,429 um of signal wire and 945,965 vias, with no antenna violation.

Correlation
-----------

The same routed database read -59.1 ps at SS (124 endpoints) with the flow's own extraction and with
sign-off's, so the two extractions agree. On the global-route database, the placement estimate read
-23.7 ps and the global-route estimate -3.1 ps. Both lie within 10% of the period (111 ps) of the extracted
figure, as the closure issue asks; the first full pass had -606 ps at global route against -683 ps
extracted, after +4.3 ps at placement.

The table gives the 20 nets with the largest wire delay on the 300 worst setup paths at SS, with sign-off's
extraction. C is the wire capacitance under each source, R the extracted network's resistance. The estimates
give no resistance network, so their R is not shown.

.. list-table::
   :header-rows: 1

   * - net (driver)
     - pins
     - HPWL (um)
     - routed (um), by layer
     - wire delay (ps)
     - C placement (fF)
     - C global route (fF)
     - C extracted (fF)
     - R extracted (ohm)
   * - place14250/Y
     - 28
     - 60.1
     - 128: M2 20, M3 61, M4 42, M5 2, M6 3
     - 90.5
     - 23.3
     - 21.4
     - 24.5
     - 7,029
   * - _065252_/Y
     - 39
     - 119.0
     - 204: M2 18, M3 64, M4 57, M5 24, M6 41, M7 1
     - 87.5
     - 33.6
     - 36.2
     - 38.9
     - 8,379
   * - place13731/Y
     - 67
     - 37.2
     - 110: M2 39, M3 62, M4 9
     - 83.3
     - 17.7
     - 20.3
     - 20.0
     - 7,985
   * - place17188/Y
     - 55
     - 46.0
     - 99: M2 26, M3 41, M4 31, M5 2
     - 78.6
     - 15.8
     - 19.5
     - 17.6
     - 6,243
   * - place15292/Y
     - 12
     - 70.2
     - 162: M2 9, M3 40, M4 28, M5 79, M6 4
     - 76.3
     - 14.6
     - 28.1
     - 28.9
     - 5,510
   * - place13963/Y
     - 83
     - 55.7
     - 160: M2 51, M3 82, M4 26, M5 2
     - 74.0
     - 26.3
     - 29.2
     - 28.0
     - 11,185
   * - place13701/Y
     - 97
     - 61.6
     - 230: M2 70, M3 120, M4 39, M5 2
     - 73.6
     - 37.4
     - 40.8
     - 41.5
     - 14,583
   * - place14133/Y
     - 35
     - 77.0
     - 163: M2 40, M3 83, M4 28, M5 8, M6 5
     - 66.7
     - 27.0
     - 27.8
     - 32.2
     - 8,928
   * - place13651/Y
     - 76
     - 21.5
     - 72: M2 29, M3 40, M4 3
     - 63.9
     - 11.5
     - 15.2
     - 11.8
     - 6,581
   * - place14216/Y
     - 30
     - 49.0
     - 87: M2 24, M3 48, M4 14
     - 55.8
     - 14.6
     - 14.5
     - 16.7
     - 5,720
   * - place15985/Y
     - 52
     - 77.2
     - 157: M2 26, M3 77, M4 54
     - 51.9
     - 26.1
     - 28.1
     - 27.5
     - 8,388
   * - _087993_/Y
     - 2
     - 60.2
     - 131: M2 5, M3 65, M4 29, M5 14, M6 14, M7 4
     - 51.2
     - 10.4
     - 22.9
     - 23.4
     - 4,199
   * - place15407/Y
     - 37
     - 42.8
     - 74: M2 20, M3 41, M4 13
     - 50.6
     - 12.7
     - 14.1
     - 11.8
     - 4,564
   * - place16936/Y
     - 57
     - 25.0
     - 79: M2 32, M3 42, M4 4
     - 50.5
     - 13.2
     - 15.0
     - 13.7
     - 6,165
   * - place14373/Y
     - 27
     - 57.1
     - 125: M2 16, M3 53, M4 37, M5 14, M6 5
     - 48.9
     - 21.2
     - 21.1
     - 24.8
     - 6,313
   * - place13966/Y
     - 68
     - 44.6
     - 137: M2 35, M3 70, M4 32
     - 48.4
     - 23.8
     - 24.8
     - 24.8
     - 8,902
   * - place13866/Y
     - 5
     - 127.2
     - 128: M2 4, M3 17, M4 66, M5 40
     - 48.2
     - 22.2
     - 23.2
     - 26.7
     - 2,969
   * - _087989_/Y
     - 2
     - 54.1
     - 121: M2 7, M3 39, M4 33, M5 39, M6 4
     - 47.0
     - 9.4
     - 21.0
     - 22.2
     - 3,807
   * - place16427/Y
     - 36
     - 39.5
     - 107: M2 20, M3 64, M4 24
     - 46.9
     - 16.9
     - 18.1
     - 20.4
     - 6,604
   * - place13520/Y
     - 20
     - 48.0
     - 79: M2 7, M3 36, M4 38
     - 46.9
     - 14.4
     - 14.5
     - 14.9
     - 3,893

The global-route capacitance is within 20% of the extracted one on every net but one, and the placement
estimate on most. Two kinds of net stand out. The placement buffers drive 12 to 96 loads on trees of 70
to 230 um, mostly on M2 and M3, so their delay comes from resistance (3 to 15 kohm) that no estimate
shows. Nothing bounds fanout in the flow yet, and a limit near 24 is the next step. The two 2-pin nets
into the drain's fill register (``_087993_``, ``_087989_``) route at 2.2 times their span, which the
placement estimate cannot see and global routing already showed.

ECO
---

The ECO round (``flow/eco.tcl``) read sign-off's parasitics of the routed database, one file a corner::

   Before the ECO: setup slow -59.1 ps, fast 176.7 ps; hold slow 17.9 ps, fast -2.6 ps

It then made four kinds of change, each by a rule stated in the script:

- **Port window.** Counting the scan ports' registers as sign-off does, six entry-table clock gates had port
  registers later than 90% of the window (50 ps). Each took its clock one delay buffer further up the tree::

     u_cam.g_entry[5].u_gate.u_icg 1 level(s) up to delaynet_29_clk_core (44.0 ps earlier, latest port register 66.4 to 22.4 ps)
     u_cam.g_entry[0].u_gate.u_icg 1 level(s) up to delaynet_33_clk_core (38.5 ps earlier, latest port register 53.1 to 14.7 ps)

  and likewise entries 1, 6, 38 and 46 (50.5 to 53.7 ps before, 13.2 to 16.2 ps after).
- **Slew.** 1,208 pins on 52 nets were over the limit on sign-off's parasitics, where the placement estimate
  that ``repair_design`` uses saw 15. In three rounds the script split 40 leaf nets of the scan enable tree
  (70 to 115 loads on a BUFx24 each) with 92 new BUFx16f at the centres of their farther parts, put a
  BUFx16f at the pins of ``test_mode`` and ``mem_fill_data[36]``, and gave ten drivers the next stronger
  cell (among them two scan flops, SDFHx1 to SDFHx2)::

     ECO: slew round 1: 1208 pins over the limit on 52 nets
     ECO: slew round 2: 14 pins over the limit on 1 nets
     ECO: slew round 3: 11 pins over the limit on 1 nets
     ECO: slew round 4: 0 pins over the limit on 0 nets

- **Setup.** Sizing and pin swaps on 122 endpoints: 85 cells resized (70 up, 15 in threshold), 17 pin swaps.
- **Hold.** 97 endpoints, 102 hold cells.

With the changed nets estimated from placement it read::

   ECO: after repair, with the changed nets estimated from placement: setup slow 0.2 ps, fast 185.4 ps; hold slow 29.0 ps, fast 10.0 ps

283 new or resized cells were legalized with the rest locked and a site kept free on each side; 617 nets
changed. Every signal net then lost its wires and was routed afresh on the kept guides (79,358 nets, none
without a guide). Detailed routing took 78 minutes on twelve threads and ended clean in its seventh
iteration, as the full route had::

   Number of violations = 29313, 3794, 2575, 72, 19, 19, 0

It left 944,972 um of signal wire (M2 130,880, M3 249,787, M4 203,426, M5 147,450, M6 189,813, M7 23,615)
and 947,920 vias, against 944,429 um and 945,965 before the round.

Whole sign-off on the routed database before the ECO
----------------------------------------------------

While the first attempt's ECO routed its nets again, the whole sign-off run judged the routed database
before the ECO, which the run of record reproduced bit for bit (``signoff run signoff/brunnera_sb.toml -D
variant=base``, on seven cores, 26 minutes)::

   OPEN  electrical   7 of 13 items passed, 580 s
         fail slew/func/SS: 834 pins over; worst _109763_/A 0.4206 ns (at most 0.32)
         fail slew/func/FF: 1172 pins over; worst u_inflight.g_slot[23].u_record_gate.u_icg/SE 0.4459 ns (at most 0.32)
   OPEN  slack        39 of 42 items passed, 582 s
         fail setup/func/SS: -0.059121 ns (at least 0), u_inflight.capture_tag[1]$_DFF_P_/QN to u_inflight.g_queue[1].word[127]$_DFF_P_/D; 124 of 29231 endpoints miss
         fail hold/func/FF: -0.002552 ns (at least 0), u_data.a2_data[463]$_DFF_P_/QN to u_cam.g_entry[23].addr[6]$_DFF_P_/SI; 1 of 29226 endpoints miss
   FAIL  ir           2 of 3 items passed, 715 s
         fail pending/*: nothing fails under the pending row brunnera_sb:ir: remove the row
   FAIL  drc          3 of 4 items passed, 1178 s
         fail pending/*: nothing fails under the pending row brunnera_sb:drc: remove the row
   OPEN  clocks       15 of 16 items passed, 1527 s
         fail port_skew/func/SS/clk_core: 0.06638 ns (at most 0.05555), u_cam.g_entry[5].addr[19]$_DFF_P_/CLK at 0.4687, mean 0.4023; 2 of 2714 port registers over
   SIGNOFF FAIL brunnera_sb (not signed off): 23 passed; failed: ir, drc, record; open: slack, clocks, electrical

The grid's two DRC rules and the drop are closed: the drop is 1.62% on VDD and 1.46% on VSS (0.10% and
0.09% at the monitor's pins, ``scripts/check_monitor_ir.py``), and the deck judged no marker. Their
pending rows are removed. The ``record`` check failed because this run was not the recording one.

The slew misses sit at the leaves of the scan-enable tree: 622 of the 1,215 pins over the limit in the
flow's report are SE pins of flops and clock gates, at about 347 ps. The tree is built once, at placement,
with the case analysis on ``scan_en`` lifted, and nothing bounds its fanout. The two port registers outside
their window are address registers of entry 5, behind the entry's clock gate. Every entry's gated branch
arrives late: 1,722 of the 2,112 registers later than 470 ps at SS after the tree are entry-table registers,
against a mean of 415.5 ps, so the skew of 123 ps is mostly theirs.

Whole sign-off on the ECO database
----------------------------------

``make signoff`` then ran the whole sign-off with ``--record`` on the ECO database (twelve threads,
19 minutes) and the seven own checks::

   OPEN  electrical   7 of 13 items passed, 251 s
         fail slew/func/SS: 188 pins over; worst _109764_/A2 0.428 ns (at most 0.32), _109763_/A 0.4279 ns (at most 0.32)
         fail slew/func/FF: 292 pins over; worst _109764_/A2 0.4242 ns (at most 0.32), _109763_/A 0.4241 ns (at most 0.32)
   OPEN  slack        37 of 42 items passed, 252 s
         fail setup/func/SS: -0.029526 ns (at least 0), u_cam.g_entry[29].slot_valid$_SDFFE_PP1P_/QN to u_cam.pick_addr[27]$_SDFF_PN0_/D; 12 of 29231 endpoints miss, by 0.2139 ns in all
         fail hold/func/TT: -0.004835 ns (at least 0), u_cam.g_entry[9].key[5]$_DFF_P_/QN to u_cam.g_entry[13].key[0]$_DFF_P_/SI; 2 of 29226 endpoints miss, by 0.005937 ns in all
         fail hold/func/FF: -0.016473 ns (at least 0), u_cam.g_entry[26].tail$_SDFFE_PP1P_/QN to u_cam.g_entry[31].key[9]$_DFF_P_/SI; 15 of 29226 endpoints miss, by 0.1164 ns in all
   PASS  ir           2 of 2 items passed, 683 s
   PASS  drc          3 of 3 items passed, 696 s
   OPEN  clocks       13 of 16 items passed, 1115 s
         fail port_skew/func/SS/clk_core: 0.076952 ns (at most 0.05555), u_cam.g_entry[2].addr[26]$_DFF_P_/CLK at 0.4798, mean 0.4028; 4 of 2714 port registers over
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN brunnera_sb (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks on build/flow/results/asap7/brunnera_sb/eco/6_final.odb: 7 passed, 0 failed (logs in build/checks)

The verdict is **SIGNOFF OPEN**, not PASS, so ``signoff run signoff/brunnera_sb.toml --release`` was not
run. Each open class stands in ``signoff/pending`` with its figure. What the round did and did not reach:

- **Slew.** 1,208 pins at SS fell to 188. Those left are SE pins on the parts that the split left with up to
  40 loads (about 370 ps where the ECO's placement estimate of the new nets read under 320 ps), and two far
  loads of ``test_mode``: its new port buffer sits at the pin on the south edge, and the net still runs
  180 um to the north edge (428 ps). A split at about 20 loads, and the port nets split by place as the
  buffered nets are, is the next round's rule.
- **Setup.** -59.1 ps over 124 endpoints fell to -29.5 ps over 12, on paths from the entry table's
  ``slot_valid`` registers to the pick address; the ECO's own estimate had +0.2 ps.
- **Hold.** -2.6 ps over one scan hop became -16.5 ps at FF over 15 scan hops between entry-table registers.
  The round moved six entry gates up the tree with the changed clock nets estimated, repaired hold on that
  estimate, and then routed every net afresh, the clock nets among them. A next round keeps the clock
  nets' wires, or repairs once more on sign-off's parasitics of this database.
- **Port window.** Entry 5's registers came inside (66.4 ps before), but entry 2's, whose gate stayed on its
  leaf while two gates left that leaf and five joined the net ahead of the leaf's buffer, now arrive
  77.0 ps after the mean at SS (4 registers); which change made them late was not separated.
- ``clk_core`` skew read 134.4 ps in sign-off (123.0 ps before the round), and 150.1 ps in the flow's own
  report of the ECO database (138.1 ps before).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass
     - release run, routed, before the ECO
     - release run, after the ECO (the release)
   * - setup at SS, extracted
     - -683.1 ps, 2,299 endpoints
     - -59.1 ps, 124 endpoints
     - -29.5 ps, 12 endpoints
   * - output setup at SS (``eng_data``)
     - -353 ps
     - passes
     - passes
   * - hold at FF
     - -32.6 ps
     - -2.6 ps, one scan hop
     - -16.5 ps, 15 scan hops (TT -4.8 ps, 2)
   * - pins over the slew limit at SS
     - 2,418 (worst 1.0 ns)
     - 834 (worst 421 ps)
     - 188 (worst 428 ps)
   * - pins over the capacitance limit
     - 21 to 23
     - none
     - none
   * - port register farthest from the clock mean (SS)
     - 58.6 ps
     - 66.4 ps, 2 registers
     - 77.0 ps, 4 registers
   * - clock pin slew at TT
     - 91.6 ps
     - 48.5 ps
     - 47.5 ps
   * - deck markers of the grid
     - 367
     - 0
     - 0
   * - static drop, VDD and VSS
     - 3.48% and 3.56%
     - 1.62% and 1.46%
     - 1.62% and 1.46%
   * - hold cells
     - 10,867
     - 3,610
     - 3,712
   * - ``clk_core`` skew at SS
     - 125.2 ps
     - 123.0 ps
     - 134.4 ps
   * - cells routed, utilization
     - 85,082, 58.4%
     - 78,058, 57.2%
     - 78,254 logic cells
   * - signal wire, vias
     - 1,001,200 um, 1,079,532
     - 944,429 um, 945,965
     - 944,972 um, 947,920

Hand-off views
--------------

``make views`` built the hand-off files from the ECO database into ``build/flow/views``, with sign-off's
own extraction of that database and one session a corner for each Liberty view and its parasitics, then
the integration reports of each mode and corner into ``build/flow/view_reports`` (their six summaries are
``runs/release_1_0_reports.txt``, from ``make report-excerpt``). Sizes from the run:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
   * - ``brunnera_sb.gds`` (SRAMs and monitor as empty cells)
     - 126,110,148
   * - ``brunnera_sb.lef``
     - 307,278
   * - ``brunnera_sb.v``, ``brunnera_sb_supply.v``
     - 9,991,740 and 12,339,942
   * - ``brunnera_sb_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 1,622,860, 1,620,192 and 1,619,025
   * - ``brunnera_sb_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - 159,400,739 each (one rule set)
   * - ``brunnera_sb_func.sdc``, ``brunnera_sb_shift.sdc``
     - 831,705 and 357,769
   * - ``thermal_droop_monitor.lef``, ``.v``, ``_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 5,696, 1,745, 2,096, 2,090 and 2,088

The views were then loaded once in OpenROAD: the kit's technology and cell LEFs, the SRAM and monitor LEFs,
the block's abstract, the SS Liberty views and the block's netlist, linked as ``brunnera_sb``::

   netlist brunnera_sb: 78272 instances, 1941 ports, 80000 nets
   abstract brunnera_sb: 222.588 x 186.57 um, 1943 pins
   abstract obstructions on: LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
   abstract supply pins: VDD:M9 VSS:M9

The abstract's obstruction covers the whole outline on every metal from M1 to M9, so nothing of the parent
routes M1 to M4 over the monitor.

The block was then timed from its Liberty model in OpenSTA, in a top that holds one instance, against the
block's own ``func`` SDC. That SDC counts port delays from a register's clock pin (``-reference_pin``),
which the model does not have, so for this check each delay was moved to the clock port by the domain's
mean arrival of the corner from the sign-off run (``clk_core`` 402.8 ps and ``clk_reg`` 403.1 ps at SS,
238.8 and 246.7 ps at FF), and the driving cell, derates and path exceptions were left out. All port arcs
meet::

   SS: worst slack max 46.2   (mac_valid to the block)
       worst slack min 28.7   (the block to eng_data[257])
   FF: worst slack max 198.7  (the block to mac_ready)
       worst slack min 13.1

Own checks
----------

``make signoff`` ran the seven own checks on the ECO database after sign-off; all passed::

   PASS chain 19: 76 flops, true, 703 bits arrived in order
   scan_shift: every chain shifts with its length and inversion
   reset_x: no control output is unknown after reset
   PASS SLVT is 11.8% of 78254 logic cells (at most 35%)
   PASS floorplan, pin and macro targets hold on the routed database
   PASS none of 79982 routed signal nets has a wire or via on M1 to M4 over the monitor
   PASS VDD at u_monitor VDD (77.9040, 56.0280): 0.67 mV, 0.10% of 0.70 V (at most 1%); worst of the net 11.35 mV
   PASS u_monitor/droop_alarm to pwr_droop_alarm: 37.9 ps at SS with derates, parasitics extracted (build/flow/results/asap7/brunnera_sb/eco/6_final.spef) (at most 400 ps)

Not checked
-----------

- The verdict is SIGNOFF OPEN, so ``signoff run --release`` was not run.
- The view check above used a converted SDC, and the ``shift`` mode has no Liberty model.
- The ECO ran once. No second round on sign-off's parasitics of the ECO database was run, and the next
  round's rules (split at about 20 loads, port nets split by place, clock wires kept) are untried.
- Whether the entry-2 registers left the window through the moved gates or through the clock nets' new
  routes was not separated.
- CI of the release commit read -46.0 ps at SS after global placement (target: no worse than -56 ps),
  where CI of 3d82e18, whose inputs to placement are the same, read +9.3 ps on four threads. The
  release run's own placement (eight threads) matched the first attempt bit for bit; why the two CI
  placements differ was not traced.
