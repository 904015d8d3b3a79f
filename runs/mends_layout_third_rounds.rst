Third layout of the mends, second to fourth ECO rounds (commits 652ea72, 295f06f and 1818d92)
=============================================================================================

Three more ECO rounds on the third layout of the mends (run record of the third layout of the mends), each on
the database of the round before, with the parasitics that sign-off extracted from that database.

What ran
--------

The clone of the third layout (``/var/cache``, its ``build/`` the third layout's folder, first round of
7fee554 done) was brought forward to 652ea72 and ran the steps of ``make eco2`` (``FLOW_CPUS=0-11
FLOW_THREADS=12``) with a new empty home. Make itself was not called for them: ``flow/eco.tcl`` had changed
since the first round, so make would have run the first round again. Each step's command was taken from
``make -n eco2`` and run as printed, and its stamp written as the recipe writes it; the extraction
(``signoff run --only parasitics -D variant=eco``) was started by hand with the same arguments before the
round's script was committed, and its stamp written after. The second round's sign-off was the whole run::

   taskset -c 4-14 signoff run signoff/brunnera_sb.toml -j 11 -D flow=build/flow -D variant=eco2 \
     --out build/signoff/brunnera_sb --record

beside the views step of ``make views`` (cores 0 to 3, four threads), and ``make own-checks`` on the round's
database followed (cores 8 to 11). The third round ran the same way at 295f06f (``make -n eco3``) and the
fourth at 1818d92 (``make -n eco4``), each followed by the same sign-off, views and own checks (cores 0 to 7).
So the stages below the rounds are those of the third layout's record (2c5f876), the first round that of
7fee554, the second that of 652ea72, the third that of 295f06f and the fourth that of 1818d92; a ``make
signoff`` from a clean checkout of 1818d92 or later runs all four rounds with that commit's script.

Timing is at SS with OCV and uncertainty and hold at FF, in ``func``. Every figure through an SRAM rests on the
kit's typical-only views and is an estimate.

Second round (variant eco2, commit 652ea72)
-------------------------------------------

The round read sign-off's extraction of the first round's database (3 min 32 s) and began at 12:40 UTC::

   Before the ECO: setup slow -20.4 ps, fast 164.8 ps; hold slow 17.1 ps, fast 3.0 ps
   Before the ECO: 15 pins over the slew limit, 0 over the capacitance limit
   ECO: threshold pass 1: 56 cells at a faster threshold and 8 at a larger size in all, with sign-off's parasitics: setup slow 6.1 ps, ...
   ECO: threshold pass 2: 56 cells at a faster threshold and 8 at a larger size in all, with sign-off's parasitics: setup slow 6.1 ps, ...
   ECO: 2 clock gates within the margin keep their clock: u_miss.g_buffer[2].u_data_gate.u_icg (enable 6.1 ps, ...), a buffer more (17.9 ps in all) taken out again; u_miss.g_buffer[0].u_data_gate.u_icg (enable 8.5 ps, ...), a buffer more (20.4 ps in all) taken out again
   ECO: 8 monitor outputs and nets over the capacitance limit take repeaters: monitor_strobe: 1 loads 92.0 um from the driver, 1 repeaters BUFx6f_ASAP7_75t_R; ...; monitor_reading[5]: 1 loads 119.9 um from the driver, 1 repeaters BUFx6f_ASAP7_75t_R; ...
   ECO: slew round 1: 15 pins over the limit on 3 nets
   ECO: 3 nets mended for slew: _008680_: SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_L; net13960: 41 loads, 2 new BUFx16f_ASAP7_75t_R ...; _051882_: INVx2_ASAP7_75t_R to INVx3_ASAP7_75t_R
   [INFO RSZ-0051] Resized 46 instances: 46 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 6 hold buffers.
   ECO: after repair, with the changed nets estimated from placement: setup slow 25.0 ps, fast 164.8 ps; hold slow 18.3 ps, fast 10.1 ps
   ECO: 64 new or resized cells to legalize, 0 of them FIRM
   ECO: 176 nets changed and are routed again, with 243 nets that kept a routing marker (...); every other net keeps its wires

The round's figure before it equals sign-off's of the first round (-20.4 ps), and its threshold passes, which
change no wire, took the worst path to +6.1 ps on sign-off's parasitics. Detailed routing of the 419 nets
ran once, in 44 min 4 s: 3,941, 171, 51, 2, 1, 1 and 0 violations, so the 307 markers that the first round
had left are gone. 1,010,882 um of wire, 980,948 vias; peak memory 22.2 GB; the round with its final report
and GDS took 57 min.

Whole sign-off on the second round's database
---------------------------------------------

::

   PASS  lock, placement, size, structure, grid, design, crossings, equiv (6 of 6), bench (16 of 16), coverage,
         macros, lvs, parasitics, corners, power, gatesim (24 of 24), rtl, routing, ir, drc, mutants, clocks,
         exceptions, sdc, constrained, goals
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst place17668/A 0.3211 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst place17668/A 0.3211 ns (at most 0.32)
   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.01341 ns (at least 0), u_inflight.capture_tag[0]$_DFF_P_/QN to
         u_inflight.g_queue[3].word[127]$_DFF_P_/D; 4 of 29240 endpoints miss, by 0.04095 ns in all
   SIGNOFF OPEN brunnera_sb (not signed off): 26 passed; open: slack, electrical

The figures of the run (``report.json``): setup at SS, TT, FF in func -13.4, +121.9, +171.0 ps and +114.3 ps
at SS in shift; hold +17.1, +13.8, +3.1 ps in both modes; 78,528 placed cells, 11,894 um2 of cell area,
58.2%; ``clk_core`` skew 71.2 ps, port registers 43.1 ps from the clock mean at SS (49.0 ps at FF), clock pin
slew 45.5 ps; ``clk_reg``'s mean 431.7 ps against ``clk_core``'s 493.2 ps at SS; capacitance passes (worst
15.8 fF); power 119.5 mW on the workload; static drop 1.64%; drc 0 judged markers; the routing check's router
violation count 0.

The capacitance miss of the first round is mended, and the fill buffers' data inputs no longer miss. The four
endpoints that miss are the top word bits of the in-flight queues, from ``capture_tag[0]``. The round's sizing
(margin 25 ps) had sized up 46 cells on paths within the margin, and read +25.1 ps by estimate on
``g_queue[3].word[127]``: ``place17886`` on that path went from BUFx4f_SL to BUFx12f_L, and the wire that
feeds it (``net17885``, 21.7 fF) delays its input by about 69 ps at sign-off; a resized cell moves in
legalization, and its nets are estimated during the repair with the platform's wire values, which read such
long wires light. The slew pin ``place17668/A`` lies on ``net17667``, whose load ``place17668`` the same sizing
took from BUFx2_L to BUFx4f_R. A timing run with OpenSTA on both rounds' databases and sign-off's parasitics
of each (ideal clocks, ``/var/cache`` only) gave that queue word's data path 4.3 ps slower after the round.

Own checks on the second round's database: 9 passed, 0 failed (scan-shift, reset-x, vt-share,
routed-floorplan, monitor-keepout, monitor-ir, droop-delay, liberty-model, clock-pin-skew).

Third round (variant eco3, commit 295f06f)
------------------------------------------

A repair-only trial of the round (``ECO_SIZING_MARGIN=0 ECO_REPAIR_ONLY=1``, eight threads) on the second
round's database, with sign-off's parasitics from the whole run above, gave::

   Before the ECO: setup slow -13.4 ps, fast 164.7 ps; hold slow 17.1 ps, fast 3.1 ps
   ECO: threshold pass 1: 71 cells at a faster threshold and 0 at a larger size in all, with sign-off's parasitics: setup slow 2.3 ps, ...
   ECO: threshold pass 2: 88 cells at a faster threshold and 0 at a larger size in all, with sign-off's parasitics: setup slow 1.9 ps, ...
   ECO: after the clock gate delays, with their nets estimated: setup slow 4.1 ps, ...
   ECO: 1 nets mended for slew: net17667: 6 loads, 1 new BUFx16f_ASAP7_75t_R for 4 at (84.9, 31.6) with 1 repeaters
   ECO: no sizing (margin 0 ps, worst setup at SS 4.060418684186217 ps)
   ECO: after repair, with the changed nets estimated from placement: setup slow 4.1 ps, fast 164.7 ps; hold slow 17.8 ps, fast 10.1 ps

The +1.9 ps after the threshold passes rests on sign-off's parasitics for every net. The clock gate step
tries a buffer at two gates and takes it out again; their clock nets keep their wires, but the round then
estimates them, which reads +4.1 ps.

The round itself (14:26 to 15:16 UTC, twelve threads) matched the trial up to routing: 88 cells at a faster
threshold, the same slew repair, no sizing, and no hold buffer (the hold repair found 2 endpoints within its
margin and changed nothing; its figure of +10.1 ps after it is the estimate of nets that it tried and put
back). Two new cells were legalized and 3 nets changed. Its detailed routing found 1,036 violations after the
first iteration, around the cells at their new threshold, and then 26, 1 and 0 (38 min 20 s); 1,010,937 um of
wire, 981,021 vias.

Whole sign-off on the third round's database
--------------------------------------------

::

   PASS  lock, placement, size, structure, grid, design, crossings, equiv, bench (16 of 16), macros, coverage,
         lvs, parasitics, corners, power, routing, gatesim, ir, rtl, drc, mutants, clocks, exceptions, sdc,
         constrained, goals
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row brunnera_sb:electrical: remove the row
   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.00363 ns (at least 0), u_inflight.capture_tag[0]$_DFF_P_/QN to
         u_inflight.g_queue[3].word[127]$_DFF_P_/D; 2 of 29240 endpoints miss, by 0.006925 ns in all
   SIGNOFF FAIL brunnera_sb (not signed off): 26 passed; failed: electrical; open: slack

Every electrical item passes (worst slew 285.5 ps at SS, capacitance 15.8 fF); the check fails only on its
pending row, which ``signoff/pending`` drops. Setup at SS, TT, FF in func -3.6, +120.2, +172.0 ps and +114.3
ps at SS in shift; hold +17.1, +13.8, +3.1 ps; 78,530 placed cells, 11,895 um2, 58.2%; ``clk_core`` skew
71.1 ps, port registers 43.1 ps from the clock mean at SS (49.1 ps at FF), clock pin slew 45.6 ps; ``clk_reg``
431.7 ps against ``clk_core``'s 493.2 ps at SS; power 119.6 mW; static drop 1.64%; drc 0 judged markers,
router violations 0.

The queue word's path took 9.7 ps from the round where its threshold passes read 15.3 ps on sign-off's
parasitics of the database before: the routing moved wires on the nets of the cells at a new threshold
(``_022432_`` 1.04 to 1.13 fF, ``_022428_`` 0.49 to 0.54 fF, ``_018001_`` 26.9 to 27.0 fF), and the inverter's
27-load net ``_018001_`` delays the next buffer 3 ps more. A change of threshold changes no wire in the round,
but its routing does touch them.

Own checks on the third round's database: 9 passed, 0 failed (``make own-checks``, cores 0 to 7): SLVT 13.4% of
78,530 cells, droop path 37.7 ps at SS, monitor VSS drop 0.09%, the Liberty model's worst setup +189.8 ps and
hold +30.9 ps at FF, and the worst pin skew slacks between the domains in func +211.9 / +99.0 ps (setup / hold,
``clk_core`` to ``clk_reg``) and +285.9 / +92.4 ps (the other way) at SS, +33.8 and +19.8 ps of hold at FF.

Fourth round (variant eco4, commit 1818d92)
-------------------------------------------

A repair-only trial of 1818d92's round on the third round's database, with sign-off's parasitics from the whole
run above (four threads), gave the repeaters and the estimate that the round then gave. The round ran at
1818d92 the same way (extraction 15:48 to 15:52 UTC, round 15:52 to 16:46, twelve threads)::

   Before the ECO: setup slow -3.6 ps, fast 164.7 ps; hold slow 17.1 ps, fast 3.1 ps
   Before the ECO: 0 pins over the slew limit, 0 over the capacitance limit
   [INFO RSZ-0051] Resized 30 instances: 17 up, 0 up match, 0 down, 13 VT
   ECO: threshold pass 1: 12 cells at a faster threshold and 12 at a larger size in all, with sign-off's parasitics: setup slow -0.4 ps, ...
   ECO: threshold pass 2: 12 cells at a faster threshold and 12 at a larger size in all, with sign-off's parasitics: setup slow -0.4 ps, ...
   ECO: after the clock gate delays, with their nets estimated: setup slow 1.7 ps, fast 164.7 ps; hold slow 17.8 ps, fast 3.1 ps
   ECO: 2 long wires on paths within the margin take repeaters: net17885: 3 loads 121.2 um from the driver, 2 repeaters BUFx12f_ASAP7_75t_SL; _062856_: 1 loads 83.9 um from the driver, 1 repeaters BUFx12f_ASAP7_75t_SL
   ECO: no sizing (margin 0 ps, worst setup at SS 8.093414859554619 ps)
   ECO: after repair, with the changed nets estimated from placement: setup slow 8.1 ps, fast 164.7 ps; hold slow 17.8 ps, fast 10.1 ps
   ECO: worst setup endpoints at SS after repair: u_miss.g_buffer[0].u_data_gate.u_icg/ENA 8.1 ps, ..., u_inflight.g_queue[3].word[127]$_DFF_P_/D 20.5 ps, u_inflight.g_queue[1].word[127]$_DFF_P_/D 20.9 ps, ...
   ECO: 15 new or resized cells to legalize, 0 of them FIRM
   ECO: 26 nets changed and are routed again, with 0 nets that kept a routing marker (); every other net keeps its wires

The threshold passes took sizing moves as well as threshold swaps (12 cells up a size, which move and whose
nets are routed again). Detailed routing: 267, 9, 1 and 0 violations (42 min 15 s); 1,010,889 um of wire,
981,016 vias; peak memory 21.8 GB. No hold buffer was added.

Whole sign-off on the fourth round's database
---------------------------------------------

For this run the clone's ``signoff/pending`` was removed (uncommitted), since the third round had passed every
electrical item and the round was made to mend the one slack miss; main drops the file with this record. The
run (16:47 to 17:15 UTC, eleven cores, beside the views step on four)::

   PASS  lock, placement, size, structure, grid, design, crossings, equiv (6 of 6), electrical (13 of 13),
         parasitics, slack (42 of 42), corners, lvs, coverage, bench (16 of 16), macros, power, routing,
         gatesim (24 of 24), rtl, drc, ir, mutants, clocks (16 of 16), exceptions, constrained, sdc, goals
   N/A   frozen, rebuilt, antenna, levels, faults, record
   SIGNOFF PASS brunnera_sb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of the run (``report.json``; ``--record`` wrote them to ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, TT, FF (func)
     - +9.8, +121.5, +172.0 ps; worst path ``u_drain.g_decode[2].u_int.uncorrectable`` to fill buffer 0's data
       gate enable; the in-flight queue words +13.1 and +13.4 ps (the round's estimate +20.5 and +20.9)
   * - setup at SS, TT, FF (shift)
     - +114.3, +371.6, +377.0 ps
   * - hold at SS, TT, FF (both modes)
     - +17.1, +13.8, +3.1 ps (``u_ingress.a0_data[395]`` to ``u_data.a2_data[395]`` at FF)
   * - output setup at SS; output hold at FF
     - +34.9 ps (``mac_ready``); +34.5 ps
   * - slew; capacitance
     - no pin over: worst 285.5 ps at SS; worst 15.81 fF against 23.04 fF on the monitor outputs' limit
   * - clocks
     - ``clk_core`` skew 71.1 ps; port registers 43.1 ps from the clock mean at SS (49.1 ps at FF, at most
       55.6 ps); clock pin slew 45.6 ps at TT; ``clk_reg``'s mean 431.7 ps against ``clk_core``'s 493.2 ps at SS
   * - cells; area
     - 78,533 placed, 11,896 um2 of cell area, 58.2%; 68,006 synthesized by sign-off's count; die 41,277 um2
   * - routing
     - 1,010,890 um, 981,016 vias, router violations 0; drc 0 judged markers (56,680 in the stock classes)
   * - power; static drop
     - 119.6 mW on the workload (2.39 mW leakage); 1.64% VDD, 1.44% VSS
   * - bench; coverage; mutants
     - 16 of 16, 1000 and 2000 cycles per kline; 100% lines, 99.7% branches; 90% of mutants, 100% in control
       logic

Own checks
----------

``make own-checks`` on the fourth round's database (cores 0 to 7, eight threads; ``ROUTED_DB``, ``LATEST_DB``
and ``CHECK_SPEF`` as ``make signoff`` gives them)::

   PASS scan-shift        every chain shifts with its length and inversion
   PASS reset-x           no failure of the 53 assertions from 19 RTL statements; no control output unknown
   PASS vt-share          SLVT is 13.4% of 78533 logic cells (at most 35%)
   PASS routed-floorplan
   PASS monitor-keepout   none of 80267 routed signal nets has a wire or via on M1 to M4 over the monitor
   PASS monitor-ir        VDD at the monitor's pin 0.10%, VSS 0.09% of 0.70 V (at most 1%)
   PASS droop-delay       37.7 ps at SS with derates, parasitics extracted (at most 400 ps)
   PASS liberty-model     FF: worst setup +189.8 ps, hold +30.9 ps
   PASS clock-pin-skew
   own checks on build/flow/results/asap7/brunnera_sb/eco4/6_final.odb: 9 passed, 0 failed

The clock pin skew check's worst slacks in func with 53 ps of setup and 28 ps of hold uncertainty between the
domains: ``clk_core`` to ``clk_reg`` +211.9 / +99.0 ps at SS and +572.2 / +33.8 ps at FF (33 endpoints);
``clk_reg`` to ``clk_core`` +285.9 / +92.4 ps at SS and +670.5 / +19.8 ps at FF (64 endpoints).

The routed picture ``runs/brunnera_sb_routed.png`` is drawn from the fourth round's database (``make
route-image``).

What this run leaves open
-------------------------

- ``clk_reg`` arrives 61.5 ps before ``clk_core``'s mean at SS, where the specification plans 10 ps; the
  constraints budget the pin skew and every path between the domains meets it (own check ``clock-pin-skew``).
- The aims that no sign-off check judges: ``clk_core`` skew 71.1 ps against the aim of 60 ps.
- The rounds' estimates read optimistic at sign-off: by 22.0 ps (first round, worst path), 38.5 ps (second,
  the queue word), 5.5 ps (third, where only thresholds changed on the path and routing moved its wires) and
  7.4 ps (fourth, the queue word behind the new repeaters). The platform's wire values read long wires light.
- Make was not called for the rounds (its stamps of the earlier rounds were stale by the script's content), and
  no rebuild from an empty ``build/`` at 1818d92 was run: such a run would make all four rounds with
  1818d92's script.
- ``signoff run --release`` was not run on this layout.
