Third layout of the mends, from the tree stage (commit 7fee554)
===============================================================

The third layout of the RTL and constraints of commit 0037c29 (the corrected-error count, the D3 hit checks
and 20 ps of pin skew between ``clk_core`` and ``clk_reg``), with the scan restitch of 759a82a and the ECO
round of 7fee554 (capacitance repeaters, repeaters on long single-load wires, delay buffers at the clock pins
of clock gates whose enables miss setup, a 25 ps sizing margin).

What ran
--------

The clone of the second layout (``/var/cache``, its ``build/`` the second layout's folder) was brought forward
to 2c5f876 and ran from 06:36 UTC, with a new empty home::

   make eco FLOW_CPUS=0-11 FLOW_THREADS=12

Synthesis, floorplan and placement were up to date (their inputs' content had not changed since the second
layout), so the run began at the tree step, whose input ``flow/scan_restitch.tcl`` had changed. While detailed
routing ran, the clone was brought forward to 7fee554, which changes only ``flow/eco.tcl`` and the round's
constraints ``constraints/eco_slew_margin.sdc``; the ECO round therefore ran the script of 7fee554 and every
other stage that of 2c5f876. After the round, ``make views FLOW_CPUS=0-3 FLOW_THREADS=4`` built the hand-off
views and the whole sign-off ran on the other cores with the arguments of ``make signoff``::

   taskset -c 4-14 signoff run signoff/brunnera_sb.toml -j 11 -D flow=build/flow -D variant=eco \
     --out build/signoff/brunnera_sb --record

followed by ``make own-checks`` on the ECO round's database (cores 0 to 3). Sign-off does not read the
hand-off views.

Timing is at SS with OCV and uncertainty and hold at FF, in ``func``, from the flow's stage reports and the
ECO round's log. Every figure through an SRAM rests on the kit's typical-only views and is an estimate.

Stage wall times
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
     - what took the time
   * - clock tree (``4_1_cts``)
     - 18 min 36 s
     - 2.6 GB
     -
   * - global route (``5_1_grt``)
     - 51 min 47 s
     - 3.7 GB
     - ``repair_design`` 23 min (161 buffers on 98 nets), ``repair_timing`` 20 min, routing 4 min 34 s with
       11 extra iterations to remove overflow
   * - detailed route (``5_2_route``)
     - 1 h 14 min 25 s
     - 17.6 GB
     - 30,043 violations after the first iteration, 3,982 after the second, then 2,905, 102, 5, 2 and 0
   * - fill, final database, GDS, final report
     - about 4 min
     -
     -
   * - sign-off's extraction for the ECO
     - about 3 min
     -
     -
   * - ECO round (``7_eco``, with its final report and GDS)
     - about 1 h 52 min
     - 22.1 GB
     - detailed routing stopped once at a pin without an access point and started again (48 min 23 s the
       second time)
   * - views (four threads) and sign-off (eleven) side by side
     - 20 min and 29 min
     -
     - sign-off's clocks check 29 min

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after global route
     - routed (flow's extraction)
   * - setup at SS (failing endpoints)
     - -20.8 ps (13)
     - -67.4 ps (11), total -0.102 ns
     - -79.3 ps (164), total -3.020 ns
   * - hold at FF (failing endpoints)
     - -4.5 ps (2)
     - +9.2 ps (0)
     - -21.5 ps (52)
   * - hold cells (``hold*``)
     - 2,796
     - 2,847
     - 2,847
   * - clock tree cells; cells
     - 3,294; 77,939
     - 3,294; 78,212
     -
   * - ``clk_core`` registers at SS
     - 13,409 within 36.9 ps (481.7 to 518.5 ps)
     - 55.8 ps (474.1 to 529.9 ps)
     - 60.0 ps (465.2 to 525.1 ps)
   * - ``clk_reg`` mean against ``clk_core``'s at SS
     -
     - 449.4 against 509.1 ps (59.7 ps early)
     - 431.6 against 491.8 ps (60.2 ps early)
   * - port registers from their clock's mean at SS
     -
     - 35.0 ps
     - 33.3 ps
   * - overflow; wire
     -
     - none after 11 extra iterations; 1,182,392 um
     - no router violation; 1,010,824 um, 977,131 vias

The tree step's timing figures equal the second layout's, with three cells more; the restitch changes which
nets reach the scan ports.
Sign-off's equiv and rtl checks, run on a copy of this run's tree database as the final database of a scratch
variant (``--only equiv,rtl``, cores 12 to 14), passed all their items; their only failure was the pending rows
of the second layout, under which nothing failed.

ECO round
---------

The round read sign-off's extraction of the routed database::

   Before the ECO: setup slow -79.3 ps, fast 166.2 ps; hold slow 5.4 ps, fast -21.5 ps
   Before the ECO: 177 pins over the slew limit, 5 over the capacitance limit
   ECO: threshold pass 1: 398 cells at a faster threshold and 6 at a larger size in all, with sign-off's parasitics: setup slow -79.3 ps, ...
   ECO: threshold pass 2: 448 cells at a faster threshold and 6 at a larger size in all, with sign-off's parasitics: setup slow -79.3 ps, ...
   ECO: 2 clock gates take delay buffers at their clock pin: u_miss.g_buffer[2].u_data_gate.u_icg (enable -11.3 ps, launch 165.1 ps, latest port register +26.3 ps, 129 registers), a buffer more (36.4 ps in all) taken out again: 1, 17.9 ps later; u_miss.g_buffer[1].u_data_gate.u_icg (enable 1.2 ps, ...): 1, 28.6 ps later
   ECO: 1 clock gates within the margin keep their clock: u_miss.g_buffer[0].u_data_gate.u_icg (enable -79.3 ps, launch 141.6 ps, latest port register +31.8 ps, 129 registers), a buffer more (20.4 ps in all) taken out again
   ECO: 2 nets on setup misses get a buffer at their driver: u_miss.g_buffer[0].u_data_gate.enable ...; mem_fill_id[0] ...
   ECO: 5 nets over the capacitance limit take repeaters: monitor_reading[1]: 1 loads 118.8 um from the driver, 1 repeaters BUFx6f_ASAP7_75t_R; monitor_reading[6]: ...; monitor_reading[8]: ...; monitor_reading[2]: ...; monitor_reading[11]: 1 loads 114.1 um from the driver, 1 repeaters BUFx6f_ASAP7_75t_R
   ECO: slew round 1: 171 pins over the limit on 25 nets
   ECO: slew round 2: 0 pins over the limit on 0 nets
   [INFO RSZ-0051] Resized 213 instances: 120 up, 0 up match, 0 down, 93 VT
   [INFO RSZ-0032] Inserted 7 hold buffers.
   ECO: after repair, with the changed nets estimated from placement: setup slow 1.6 ps, fast 166.2 ps; hold slow 18.4 ps, fast 2.1 ps
   ECO: worst setup endpoints at SS after repair: u_miss.g_buffer[3].data[98]$_DFF_P_/D 1.6 ps, u_miss.g_buffer[3].data[102]$_DFF_P_/D 2.1 ps, ...
   ECO: 421 new or resized cells to legalize, 5 of them FIRM
   ECO: 937 nets changed and are routed again, with 0 nets that kept a routing marker (); every other net keeps its wires

The worst path before the round was the enable of fill buffer 0's data gate from ``mem_fill_id[0]``
(-79.3 ps), which no threshold pass could reach; the gate could take no delay buffer, since its latest port
register would have left the window, and the buffers at the drivers of its two long nets and the sizing took
it to within the margin by the round's estimate. The hold repair found 202 endpoints under its margin and
left the worst at +2.1 ps at FF by estimate.

The round's detailed routing stopped after its third iteration (334 violations) at a pin without an access
point (``u_cam.g_entry[32].slot[3]``'s D, DRT-1231); the round cleared the five nets of that cell and routed
again from the start: 8,583, 636, 510 and 314 violations, and then 307 in each of the last 61 iterations.
The round writes its database whatever the router leaves, so the ECO database holds 307 router markers
(``7_eco_drc.rpt``: 112 end-of-line keep-out, 98 shorts, 44 metal spacing, 30 cut spacing, 21 end-of-line
spacing, 2 cut shorts; 53 of them name VDD or VSS), spread over the die, with the densest 20 um squares
around (80-100, 160-180) um and (60-80, 120-140) um; 59 of the 307 lie within 0.5 um of a cell that the round
added. 1,010,809 um of wire and 980,214 vias.

Whole sign-off on the ECO round's database
------------------------------------------

The run took 29 min on eleven cores::

   PASS  lock, placement, size, structure, grid, design, crossings, bench (16 of 16), lvs, parasitics, corners,
         coverage, macros, routing, drc, mutants, clocks (16 of 16), exceptions, sdc, constrained, goals
   FAIL  equiv, rtl, gatesim, power, ir: every item of the design passes; each fails only on the pending row
         of the second layout ("nothing fails under the pending row ...: remove the row")
   OPEN  slack        41 of 42 items passed
         setup/func/SS: -0.020381 ns, u_drain.g_decode[2].u_int.data[118]$_DFF_P_/QN to
         u_miss.g_buffer[3].data[28]$_DFF_P_/D; 17 of 29240 endpoints miss, by 0.1401 ns in all
   OPEN  electrical   7 of 13 items passed
         capacitance/*/*: 1 pin over; u_monitor/reading[5] 23.18 fF at SS, 23.22 at TT, 23.28 at FF (at most 23.04)
   N/A   frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL brunnera_sb (not signed off): 21 passed; failed: gatesim, equiv, rtl, power, ir; open: slack, electrical

The figures of the run (``report.json``): setup at SS, TT, FF in func -20.4, +121.7, +170.9 ps and +114.3 ps
at SS in shift; hold +17.1, +11.9, +3.0 ps in both modes; 78,510 placed cells, 11,889 um2 of cell area, 58.2%;
``clk_core`` skew 71.0 ps, port registers 48.9 ps from the clock mean, clock pin slew 45.5 ps; ``clk_reg``'s
mean 431.6 ps against ``clk_core``'s 493.2 ps at SS; no pin over the slew limit (worst 289.9 ps at SS); power
119.5 mW on the workload; static drop 1.64%; drc 0 judged markers (56,668 of the stock classes); the routing
check's router violation count 0. The failing setup endpoints are the data inputs of the fill buffers (bits
28 and 49 of all four, -20.4 to -13.6 ps), paths from the drain pipe's decoded words through the copy-back
multiplexer.

Sign-off's routing and drc checks pass and its lvs check passes, while the router's own report of the round
lists 307 markers; the project's own checks read neither, and this run gives no reason why the two differ.
The markers stand as an open item of this layout.

The ``--record`` run wrote its figures to the clone's ``runs/signoff.csv``; that file was not taken into main,
which keeps release 1.2's record there, the signed-off layout's.

Own checks
----------

``make own-checks`` on the ECO round's database (``ROUTED_DB``, ``LATEST_DB`` and ``CHECK_SPEF`` as ``make
signoff`` gives them)::

   PASS scan-shift        chain 19: 76 flops, 704 bits arrived in order (every chain shifts)
   PASS reset-x
   PASS vt-share          SLVT is 13.2% of 78510 logic cells (at most 35%)
   PASS routed-floorplan  floorplan, pin and macro targets hold on the routed database
   PASS monitor-keepout   no instance within 3 um of the monitor; none of 80244 routed signal nets over it on M1 to M4
   PASS monitor-ir        VSS at the monitor's pin 0.09% of 0.70 V (at most 1%)
   PASS droop-delay       37.7 ps at SS with derates, parasitics extracted (at most 400 ps)
   PASS liberty-model     SS: worst setup +53.2 ps, hold +50.2 ps; FF: worst setup +189.8 ps, hold +30.9 ps
   PASS clock-pin-skew
   own checks on build/flow/results/asap7/brunnera_sb/eco/6_final.odb: 9 passed, 0 failed

The clock pin skew check's worst slacks in func, with 53 ps of setup and 28 ps of hold uncertainty on the
paths between the domains:

.. list-table::
   :header-rows: 1

   * - corner
     - clk_core to clk_reg, setup / hold (33 endpoints)
     - clk_reg to clk_core, setup / hold (64 endpoints)
   * - SS
     - +211.8 / +99.0 ps
     - +286.0 / +92.4 ps
   * - FF
     - +572.2 / +33.8 ps
     - +670.5 / +19.8 ps

A second round trialled
-----------------------

After the run, the round of c217b26 (every monitor output with repeaters) ran on the ECO database with
sign-off's extraction of it from the views step, without threshold passes and without routing
(``ECO_THRESHOLD_PASSES=0 ECO_REPAIR_ONLY=1``, three threads): it gave repeaters to the 8 monitor outputs that
the first round left, ``reading[5]`` among them, and its estimate after repair read +25.0 ps at SS and +10.1
ps of hold at FF. That is an estimate before routing, not a layout.

The picture ``runs/mends_layout_third_routed.png`` is drawn from the ECO round's database
(``flow/layout_picture.py``).

What this run leaves open
-------------------------

- Setup -20.4 ps at SS on 17 data inputs of the fill buffers after the ECO round, whose estimate read +1.6 ps:
  the hold buffers and sizing on those shared paths were estimated, and the worst enable was taken from
  -79.3 ps by new long nets.
- Capacitance 23.18 to 23.28 fF on ``u_monitor/reading[5]``: the round mended only the outputs that it read
  over the view's limit, since the tighter limit that its constraints set did not take effect; c217b26
  repeats every monitor output.
- 307 markers in the router's report of the ECO round, which sign-off's routing, drc and lvs checks do not
  fail.
- ``clk_reg`` arrives 61.6 ps before ``clk_core``'s mean at SS, where the specification plans 10 ps.

Three later ECO rounds on this layout (run record of the third layout's second to fourth ECO rounds) mended
these misses: the second routed the 307 markers' nets again without a marker and mended the capacitance miss,
and the fourth round's database passed the whole sign-off.
