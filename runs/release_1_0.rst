Release 1.0
===========

This is the release run: ``make signoff SIGNOFF_ARGS=--record`` on a clean clone, with the flow on eight
pinned cores (``FLOW_CPUS=0-7 FLOW_THREADS=8``) and sign-off's own checks on the other seven. It started
from commit 1e10c81 and ran through global routing, detailed routing and the final database unchanged. The
ECO stage, which had never run before, stopped four times, and each fix was committed and pulled into the
clone, which then went on from its stamps: the content of every earlier stage's inputs was unchanged, so
only the ECO and what follows ran again.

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

The ECO read sign-off's parasitics of the routed database::

   Before the ECO: setup slow -59.1 ps, fast 176.7 ps; hold slow 17.9 ps, fast -2.6 ps

Sizing and pin swaps took setup to +0.2 ps with the ECO's own estimate of the changed nets (86 cells
resized, 18 pin swaps), hold repair added 80 buffers, and 412 nets were routed again.

Whole sign-off on the routed database
-------------------------------------

While the ECO routed its nets again, the whole sign-off run judged the routed database before the ECO
(``signoff run signoff/brunnera_sb.toml -D variant=base``, on seven cores, 26 minutes)::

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

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass
     - release run, routed, before the ECO
   * - setup at SS, extracted
     - -683.1 ps, 2,299 endpoints
     - -59.1 ps, 124 endpoints
   * - output setup at SS (``eng_data``)
     - -353 ps
     - passes
   * - hold at FF
     - -32.6 ps
     - -2.6 ps, one scan hop
   * - pins over the slew limit at SS
     - 2,418 (worst 1.0 ns)
     - 834 (worst 421 ps)
   * - pins over the capacitance limit
     - 21 to 23
     - none
   * - port register farthest from the clock mean (SS)
     - 58.6 ps
     - 66.4 ps, 2 registers
   * - clock pin slew at TT
     - 91.6 ps
     - 48.5 ps
   * - deck markers of the grid
     - 367
     - 0
   * - static drop, VDD and VSS
     - 3.48% and 3.56%
     - 1.62% and 1.46%
   * - hold cells
     - 10,867
     - 3,610
   * - ``clk_core`` skew at SS
     - 125.2 ps
     - 123.0 ps
   * - cells routed, utilization
     - 85,082, 58.4%
     - 78,058, 57.2%
   * - signal wire, vias
     - 1,001,200 um, 1,079,532
     - 944,429 um, 945,965

Hand-off views
--------------

The ECO's detailed routing was still in its second iteration when this record was written, so its
database, the views built from it and the whole sign-off run on it were not reached in the run. To check
the view scripts, ``flow/views.tcl`` built every view from the routed database before the ECO, with
sign-off's own extraction of that database, one corner a session:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
   * - ``brunnera_sb.gds`` (the flow's GDS of that database)
     - 125,756,618
   * - ``brunnera_sb.lef``
     - 307,278
   * - ``brunnera_sb.v``, ``brunnera_sb_supply.v``
     - 9,952,895 and 12,295,217
   * - ``brunnera_sb_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 1,622,881, 1,620,209 and 1,619,044
   * - ``brunnera_sb_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - 159,046,791 each (one rule set)
   * - ``brunnera_sb_func.sdc``, ``brunnera_sb_shift.sdc``
     - 839,037 and 357,769

The abstract has 1,943 pins, its supply pins on M9, and one obstruction over the whole outline on every
layer from M1 to M9, so nothing of the parent routes M1 to M4 over the monitor.

The block was then timed from its Liberty model in OpenSTA, in a top that holds one instance, against the
block's own ``func`` SDC. That SDC counts port delays from a register's clock pin (``-reference_pin``),
which the model does not have, so for this check each delay was moved to the clock port by the domain's
mean arrival of the corner (402.3 ps at SS, 238.0 ps at FF, from the sign-off run), and the driving cell,
derates and path exceptions were left out. All port arcs meet::

   SS: worst slack max 44.4   (mem_evict_ready to the block)
       worst slack min 29.6   (the block to eng_data[257])
   FF: worst slack max 201.7
       worst slack min 13.8

Own checks
----------

``make own-checks`` on the routed database before the ECO, with the whole sign-off run's drop analysis,
passed all seven::

   PASS chain 19: 76 flops, true, 703 bits arrived in order
   scan_shift: every chain shifts with its length and inversion
   PASS SLVT is 11.8% of 78058 logic cells (at most 35%)
   PASS floorplan, pin and macro targets hold on the routed database
   PASS none of 79786 routed signal nets has a wire or via on M1 to M4 over the monitor
   PASS VDD at u_monitor VDD (77.9040, 56.0280): 0.67 mV, 0.10% of 0.70 V (at most 1%); worst of the net 11.35 mV
   PASS u_monitor/droop_alarm to pwr_droop_alarm: 37.9 ps at SS with derates, parasitics extracted
   reset_x: no control output is unknown after reset

Not checked
-----------

- The ECO database: its timing after the round, its views and the whole sign-off run with ``--record``
  on it were not reached, so ``runs/signoff.csv`` still holds the first full pass and the ``record`` check
  fails. The release was not tagged.
- The view check above used a converted SDC, and the ``shift`` mode has no Liberty model.
