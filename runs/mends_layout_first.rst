Layout of the CORRECTED and pin skew mends (commit 0037c29)
============================================================

The first layout of the RTL and constraints of commit 0037c29: an install or a conversion counts its
corrected words once, the ownership term of ``CORRECTED`` is qualified by a lookup, the D3 hit assertions
are checked only with a lookup in D3, and paths between ``clk_core`` and ``clk_reg`` carry 20 ps of pin
skew on top of the uncertainty (53 ps for setup, 28 ps for hold). It is a rebuild from an empty
``build/`` with main's one-pass flow, and it is not signed off.

What ran
--------

A fresh clone of main at 0037c29 in ``/var/cache``, its ``build/`` a link to a new empty folder, ran at
18:31 UTC::

   make signoff SIGNOFF_ARGS=--record FLOW_CPUS=0-11 FLOW_THREADS=12 SIGNOFF_CPUS=0-11 SIGNOFF_THREADS=12 \
     MODEL_CPUS=12-14 CHECK_CPUS=12-14 CHECK_THREADS=3

While detailed routing ran, the clone was brought forward to 1cf9de8, whose ECO round also buffers long
wires of one to three loads on missing paths (65bebdd) and routes again the nets that kept a marker after
the flow's routing (1cf9de8). No input of a stage before the ECO differs between the commits, so the
stages that had run kept their stamps, and the ECO round ran the script of 1cf9de8.

Timing is at SS with OCV and uncertainty and hold at FF, in ``func``, from the flow's stage reports
(placement or global-route parasitics as named). Every figure through an SRAM rests on the kit's
typical-only views and is an estimate.

Stage wall times
----------------

Read from each step's ``Elapsed time`` line in the flow's logs.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
     - what took the time
   * - synthesis (canonicalize, Yosys, database)
     - 2 min 29 s
     - 0.9 GB
     -
   * - floorplan, macros, taps, grid
     - 1 min 32 s
     - 1.1 GB
     -
   * - placement (global without and with ports, resize, detailed)
     - 7 min 30 s
     - 1.9 GB
     - global placement 5 min 45 s
   * - clock tree (``4_1_cts``)
     - 20 min 56 s
     - 2.6 GB
     - setup repair 6 min 45 s, hold repair 2 min 48 s
   * - global route (``5_1_grt``)
     - 1 h 3 min 23 s
     - 3.7 GB
     - ``repair_design`` 28 min 57 s (122 slew misses, 182 buffers on 122 nets), ``repair_timing``
       23 min 27 s, routing 5 min 35 s with extra iterations to remove overflow

   * - detailed route (``5_2_route``)
     - 1 h 32 min 32 s
     - 17.9 GB
     - iterations 0 to 3 in about 19, 28, 24 and 11 minutes (29,613, 3,729, 3,092 and 102 violations), then 12
       and one marker left through the last iteration
   * - fill, final database, GDS, final report
     - about 8 min
     - 3.4 GB
     - final report 4 min 5 s
   * - sign-off's extraction for the ECO
     - 3 min 4 s
     -
     -

Against the first rebuild of b344207 on the machine of that session, placement took 7.5 minutes
against 12.5, the tree 21 against 29 and the global route 63 against 106. Detailed routing's first
iteration took 19 minutes against 43. The same flow ran faster on this machine, and the cores were not
shared with another layout run.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after global route
   * - setup at SS (failing endpoints)
     - +2.1 ps (0)
     - -81.7 ps (12), total -0.269 ns
   * - hold at FF
     - +6.9 ps
     - +9.1 ps
   * - hold cells (``hold*``)
     - 2,663
     - 2,723
   * - clock tree cells; cells
     - 3,119; 77,565
     - 3,119; 77,890
   * - cell area
     -
     - 11,824 um2, 58.0% of the core
   * - ``clk_core`` registers at SS
     - 13,409 within 50.2 ps (446.4 to 496.6 ps)
     - 71.0 ps (433.6 to 504.5 ps)
   * - project's skew measure (SRAM pins at their planned lead)
     - 80.3 ps
     - 92.3 ps
   * - ``clk_reg`` mean against ``clk_core``'s at SS
     - 440.5 against 469.3 ps (28.8 ps early)
     - 441.2 against 473.3 ps (32.1 ps early)
   * - port registers from their clock's mean at SS
     - 27.3 ps
     - 39.7 ps
   * - worst clock pin slew over the loaded corners
     - 56.6 ps
     - 50.3 ps
   * - scan enable tree
     - 778 leaves of at most 24 SE pins (mean 17.5), 127 branch buffers
     -
   * - overflow; wire
     -
     - none after extra iterations; 1,189,107 um

The die is 221.886 x 186.030 um (41,277 um2), sized by the flow from the synthesized area at 54%.

Global route
------------

Global routing needed extra iterations to remove overflow and left 1,189,107 um of wire, 5% more than
the first rebuild's 1,130,886 um, and setup before repair read -245.7 ps at SS on 860 endpoints (the
first rebuild: -37.7 ps on 707). The repair took it to -81.7 ps on 12 endpoints. The three worst end on
the enable of the fill buffers' data clock gates, for example::

   mem_fill_id[1] (in)                      104.0   1062.3   37.4 fF on the port net
   input279/Y (BUFx12f_ASAP7_75t_SL)          46.9   1109.2
   _116938_/Y (AO21x2_ASAP7_75t_SL)           52.4   1212.8   27.1 fF, slew 156.7 ps
   u_miss.g_buffer[0].u_data_gate.u_icg/ENA   50.8   1263.6   slew 208.3 ps
   library setup time                        -92.4
   slack                                     -81.7

The gate's clock pin arrives 196 ps after the clock edge and the reference register of the port budget
at 514 ps, so the 40% input budget leaves the port path about 200 ps, and two long wires and the gate's
setup at 208 ps of slew take it. Sizing cannot mend either wire, since AO21x2 is the largest AO21 and the
port's driver is the constraints' own. Commit 65bebdd gives the ECO round a rule for such nets: a data
net of one to three loads on a missing path whose load pin sees more than 100 ps of slew gets a BUFx6f at
its driver, or at the pin of an input port. The rule could only be tried before routing on placement
estimates, which move the worst paths elsewhere, so its effect on these paths is not known yet.

``clk_reg`` arrives 29 to 32 ps before ``clk_core``'s mean at SS, where the specification plans 10 ps.
The paths between the domains are timed with these arrivals and with the pin skew budget.

Checks on this run's databases
------------------------------

The project's new clock pin skew check on the placed database (ideal clocks, placement estimates) found
53 ps of setup and 28 ps of hold uncertainty on the worst path in each direction, in both modes and at
both corners, 33 endpoints from ``clk_core`` to ``clk_reg`` and 64 the other way, and no negative slack
(worst hold 14.4 ps at FF). On the tree database with the platform's wire values, which are not the
flow's clock wire values, it read -5.6 ps of hold at FF on ``u_regs.irq_flag``, against +6.9 ps at FF
for the whole design in the flow's own report. That reading uses other clock parasitics than the flow,
and the check is judged only on the routed database with extracted parasitics.

Detailed routing and the ECO round
----------------------------------

Detailed routing left 1,013,549 um of wire and 977,974 vias, and one M2 spacing marker that 25 further
iterations did not clear, between net ``u_drain.g_decode[0].u_int.expected[48]`` and the tag SRAM
``u_tags.u_int_way_0`` at (110.83, 110.34). The flow's final report, with one extraction read for each
corner::

   setup slow: worst -73.7 ps, total -3.266 ns, 162 failing endpoints
   hold fast: worst -4.6 ps, total -0.015 ns, 5 failing endpoints
   clock clk_core slow: 13409 registers, insertion mean 457.0 ps, min 425.0, max 485.9, skew 60.9 ps
   clk_core skew slow with the SRAM clock pins at their planned lead: 84.0 ps
   port registers slow: 2745 registers, farthest from their clock's mean -32.1 ps

Slew was over the library's 320 ps on many pins, up to 717.6 ps at ``u_drain.eng_data[17]$_DFF_P_/D``.
The ECO round read sign-off's extraction of that database::

   Before the ECO: setup slow -73.7 ps, fast 166.5 ps; hold slow 15.7 ps, fast -4.6 ps
   Before the ECO: 155 pins over the slew limit
   ECO: 24 nets on setup misses split by place
   ECO: 80 nets on setup misses get a buffer at their driver
   ECO: 36 nets mended for slew
   ECO: after repair, with the changed nets estimated from placement: setup slow 10.1 ps, fast 166.5 ps; hold slow 19.0 ps, fast 10.0 ps
   ECO: 380 new or resized cells to legalize, 0 of them FIRM
   ECO: 783 nets changed and are routed again, with 1 nets that kept a routing marker

The 155 pins are judged against the round's own limit of 288 ps. Among the 80 buffered nets are the
enables of the fill buffers' data gates and the port net ``mem_fill_id[1]``.

The floorplan of this run fails the project's floorplan check
-------------------------------------------------------------

The synthesis of 0037c29 gave 68,024 cells and 20,149 um2 (Yosys's count), against 69,625 cells and
20,280 um2 for the RTL of 9c16023 on the same machine, and the die follows the synthesized area at 54%.
It came out 221.886 um wide, 0.7 um narrower than before, and the tag ways, which are placed from the east
edge with fixed channels, then reached 0.1 um west of the die's middle::

   FAIL u_tags.u_int_way_0.u_macro is not in the east half
   FAIL u_tags.u_own_way_0.u_macro is not in the east half

A clean clone's CI found it. The layout run's own checks do not include the floorplan check, so this run
went on with that floorplan. Commit f1633d6 narrows the channel between the two tag pairs where the die is
too narrow for it, so the next layout of main differs from this one by that shift of the two ways, and this
run is not the layout of record.

State at landing
----------------

The ECO round's detailed routing stopped after its second iteration at a pin without an access point::

   [ERROR DRT-1231] Pin u_inflight.g_slot\[28\].addr\[9\]$_DFF_P_/SE does not have access point

and, as the round provides, the nets of the named cells lost their wires and routing started again. The
second attempt ended after 64 iterations with 236 markers, unchanged from its sixth iteration on (5,845,
236, then 6,106, 470, 377, 237 and 236): 83 shorts, 75 end-of-line keep-outs, 31 metal spacings, 29 cut
spacings, 14 end-of-line spacings and 4 cut shorts, nearly all on M2 and M3 and spread over the west and
middle of the block (for example 16 in the 20 um square at (80, 160) and 13 each at (60, 100) and
(60, 120)). The round took 1 h 39 min. The round's database therefore does not route clean.

The views step then ran sign-off's extraction and timing on it (``signoff run --only parasitics``, variant
eco) before the run was stopped. On a database with 236 markers these figures are only a guide::

   func SS setup  -82.9 ps  u_cam.pick_addr[11]       (then u_cam.ev_merge -71.0, u_cam.pick_addr[27] -66.0,
                                                        u_cam.line_placed[0] -62.8, u_cam.line_placed[1] -56.7)
   func FF hold    +9.7 ps
   func SS slew    no pin over the limit

The fill buffers' gate enables are no longer among the failing paths, so the buffers at their drivers did
what they were put in for, while the pick paths of the CAM, inside the crowded middle, came out about
90 ps worse than the round's estimate of +10.1 ps. The views, the whole sign-off run and the own checks
were not run, and the layout run was stopped. The picture
``runs/mends_layout_first_routed.png`` (``flow/layout_picture.py`` on the flow's routed database, before
the ECO) shows M7 crowded over the middle of the block, where the markers lie.

What this run leaves for the next layout:

- Global routing needed extra iterations and 5% more wire than the first rebuild, and routing left pins
  up to 717.6 ps of slew. The ECO round then changed 783 nets in that crowded area and could not route
  them. The cause of the crowding against the first rebuild, whose inputs differ only by the mends and
  whose die was 0.7 um wider, has not been found.
- The fill buffers' data gate enables need their own cure before the ECO round, at placement or at the
  tree, so that the round has little to change.
- ``clk_reg``'s mean lies 29 to 39 ps before ``clk_core``'s, against 10 ps planned.
