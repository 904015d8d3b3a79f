First full pass
===============

This is the first run of the frozen RTL (commit 72ae4dc, with the version rule) from a clean clone through
``make views`` and the whole sign-off run, on eight pinned cores (``FLOW_THREADS=8``). Two flow faults
stopped it at global routing, and each restart took the committed fix and went on from the stamps, so
synthesis, placement and the tree ran once. Timing is at SS with OCV and clock uncertainty, hold at FF and
SS. Every figure through an SRAM rests on the kit's typical-only views and is an estimate.

Placement and tree
------------------

Synthesis gave 69,625 cells. Placed setup at SS was +4.3 ps with estimated wires (hold -11.1 ps with ideal
clocks), at 53.99% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup after the tree's repair
     - -22.0 ps, 2 endpoints
     - +130.0 ps
   * - hold after the tree's repair
     - +20.2 ps
     - +7.7 ps
   * - ``clk_core`` insertion mean, skew
     - 417.5 ps, 125.2 ps
     - 244.4 ps, 67.4 ps
   * - ``clk_reg`` insertion mean, skew
     - 412.2 ps, 90.6 ps
     - 237.2 ps, 73.1 ps
   * - port register farthest from its clock's mean
     - 78.7 ps (``u_rst_reg.release_done``)
     - 64.2 ps

The tree step left 85,082 cells (10,867 hold buffers, 2,358 clock tree cells) and 58.4% utilization. The
``clk_reg`` reset synchronizer sits at ``rst_reg_n`` on the south edge, about 150 um from the rest of its
domain, and the leaf split hung it on a copy of a leaf buffer at the end of a long wire. Its clock then
arrives 78.7 ps after the domain's mean, outside the 55.5 ps window of registers on port paths. The ECO
stage now moves both stages to the registers of the fullest ``clk_reg`` leaf; on this tree that gave
408.6 ps against a mean of 408.4 ps with placement parasitics.

Global routing
--------------

Global routing needed 25 of its 30 extra iterations (15 minutes) and ended without overflow::

   Total          4963108       1754337           35.35%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1186693 um

The first attempt then ran ``repair_timing`` on global-route parasitics, which read setup 600 ps worse
than after the tree over 2,156 endpoints, and made it worse while rerouting each change::

   0* |  0 |  0 |  0 |  0 |  0 |  +0.0% | -606.019 |  -82022.0 | -259972.8 |  2156 | u_drain.u_fill_int.data\[108\]$_DFF_P_/D
  10* |  0 |  8 |  0 |  0 |  1 |  +0.0% | -748.359 |  -81828.9 | -277336.3 |  2156 | u_drain.u_fill_int.data\[108\]$_DFF_P_/D

The same endpoint read +253 ps with the saved route guides and placement-style estimates, so the
figure was taken as an artifact of the global-route estimate and the run was stopped. The global-route step now repairs
nothing and only reports, and the ECO stage repairs on extracted parasitics. The second attempt stopped
after routing, because the step's report needs the clock-arrival helpers that the flow's written SDC does
not load. The third went through:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup (global-route parasitics)
     - -606.0 ps, 2,156 endpoints
     - -162.9 ps, 59 endpoints
   * - hold
     - +2.7 ps
     - -22.4 ps, 73 endpoints
   * - worst register clock pin slew (over both corners)
     - 97.3 ps
     - 97.3 ps

Five clock pins were slower than 60 ps at SS. Two are registers of the send queue's places at the end of
long leaf wires, one is a register of the east register's tree 60 um from its leaf's other registers. The
ECO stage now gives every clock buffer that drives such a pin a BUFx24, which brought the five pins to 58 to
91 ps on the global-route database, and then moves each register still over the limit to the nearest leaf
of its own gated tree. After both, no clock pin was slower than 59.6 ps at SS. The leaf split after the tree
groups registers within 80 um (``CLOCK_LEAF_SPAN``), which is too wide to catch these registers; a narrower
span needs a new tree and is left to the next run.

Detailed routing
----------------

The first detailed route ran on eight threads for 70 minutes. The count of markers fell quickly and then
stalled::

   [INFO DRT-0199]   Number of violations = 47230.
   [INFO DRT-0199]   Number of violations = 9629.
   [INFO DRT-0199]   Number of violations = 8529.
   [INFO DRT-0199]   Number of violations = 1152.
   [INFO DRT-0199]   Number of violations = 1046.
   [INFO DRT-0199]   Number of violations = 973.

The report of the fifth iteration put 1,035 of 1,046 markers on clock nets, 1,015 of them Rect Only on M5::

   violation type: Rect Only
       srcs: net:clknet_4_0__leaf_u_miss.g_buffer\[0\].data_clk
       bbox = (61.6800, 164.2070) - (61.7040, 164.2400) on Layer M5

The clock rule widened M5 to 48 nm, and where such a wire meets a via the union is no rectangle. The route was
stopped in its seventh iteration. ``flow/pre_detail_route.tcl`` now sets the rule's widths back to each
layer's own before detailed routing and keeps the double spacing, so the global routes stand and only
detailed routing runs again. That run used fourteen threads (``FLOW_THREADS=14``) from detailed routing on,
to finish within the session.

The second detailed route, at the layers' own width, ended clean in its fifth iteration::

   [INFO DRT-0199]   Number of violations = 41310.
   [INFO DRT-0199]   Number of violations = 7160.
   [INFO DRT-0199]   Number of violations = 5940.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

Routed timing
-------------

The final report read setup at SS of -683.1 ps over 2,444 endpoints with the extracted parasitics, so the
global-route figure of -606 ps was no artifact. The worst path runs from ``u_drain.word_id`` through the
fill word's select into the SECDED decode of D2, and most of its delay sits in a few long nets::

   35   47.7   93.3  307.1  846.9 v place17010/Y (BUFx6f_ASAP7_75t_L)
    2   34.4  391.8  123.7 1058.5 ^ _087088_/Y (NAND2x1_ASAP7_75t_SL)
    2    2.0   27.1  167.7 1226.3 v _087094_/Y (XNOR2x2_ASAP7_75t_L)
    2   46.0   23.9   28.8 1374.3 v place14878/Y (BUFx6f_ASAP7_75t_L)
    2    3.6   43.1  265.9 1640.2 v _087348_/Y (XOR2x2_ASAP7_75t_SL)

The resizer after placement and after the tree saw these nets with the platform's estimated wire RC, and
the routed wires of the same nets carry several times that resistance. Placement and the tree therefore
looked closed while the routed block is not. The ECO round, whose timing repair would have
started from 2,299 failing endpoints, was stopped, and the whole sign-off ran on the routed database instead.

Whole sign-off run
------------------

``signoff run signoff/brunnera_sb.toml -D variant=base --record`` took 14 minutes on fifteen cores. Of its
checks, 19 passed, 6 were not applicable and 9 failed. Four of the failures (structure, crossings, equiv,
rtl) asked for entries that the configuration lacked: the scan as inserted logic, the register port's
constant responses and unread write data bits, and the four crossing schemes. With those entries the four
checks passed in a rerun of them alone. The other five stand in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -683 ps at SS (2,299 endpoints), output setup -353 ps, hold -9 to -33 ps
     - long routed nets, no repair on extracted parasitics yet
   * - electrical
     - 2,418 pins over 320 ps slew at SS, 21 pins over 23 fF, 19 scan ports without a buffer
     - the same nets; no port buffer on the scan ports
   * - clocks
     - port registers 58.6 ps from the mean at SS (limit 55.6), clock pin slew 91.6 ps at TT on 3 pins
     - the ECO moves and resizes that address both did not run
   * - drc
     - 299 M6.W.2, 68 V7.M7.EN.1
     - M6 straps wider than 640 nm, via stacks from M5 to M8 through M7
   * - ir
     - 3.48% VDD, 3.56% VSS (limit 3%)
     - too few straps over the west data SRAM columns

LVS (traced to the cells' pins, since the kit has no LVS deck), placement, grid, macros, routing, power
(119.1 mW on the workload, 105.5 mW of it the SRAM and monitor figures), gatesim (24 runs on the two
netlists), sdc, constrained and exceptions passed. The project's seven own checks passed on the routed
database: the monitor drop is 0.32% on VDD and 0.36% on VSS, the droop path 38.5 ps at SS, the SLVT share
10.7%, and every chain shifts.

Next
----

- Repair on global-route parasitics before detailed routing (the first attempt read the figures as an
  artifact and removed that repair), with the layer assignment of long nets, and a repair_design for slew
  and capacitance there.
- The ECO round on extracted parasitics, then the hand-off views and a whole run on the ECO database.
- Power grid: M6 straps within 640 nm, a cut pitch on the M5 to M8 stacks that keeps V7 enclosed, and more
  straps over the west data SRAM columns.
- Port buffers on the scan ports, and a leaf span narrower than 80 um after the tree.
