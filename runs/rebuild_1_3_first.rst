Release 1.3: first rebuild from an empty build (commit b344207)
==============================================================

The first attempt at release 1.3's run of record: the one-pass flow (record ``runs/one_pass_flow.rst``)
rebuilt from an empty ``build/`` in one command. It routed the block with no router violation and reached
the ECO round 5 h 40 min in, but not the views or sign-off before the working session had to land, and it
takes far longer than the five hours that the release allows. The routed database before the ECO misses
setup at SS by 48.6 ps and hold at FF by 20.9 ps. Release 1.3 is therefore not signed off; release 1.2 (40ee10d, SIGNOFF PASS at
6e0abf0) remains the signed-off release.

What ran
--------

A fresh clone of main at b344207 in ``/var/cache``, its ``build/`` a link to a new empty folder, ran at
03:46 UTC::

   make signoff SIGNOFF_ARGS=--record FLOW_CPUS=0-11 FLOW_THREADS=12 SIGNOFF_CPUS=0-11 SIGNOFF_THREADS=12 \
     MODEL_CPUS=12-14 CHECK_CPUS=12-14 CHECK_THREADS=3

Timing is at SS with OCV and uncertainty and hold at FF, in ``func``, from the flow's own stage reports
(placement or global-route parasitics as named). Every figure through an SRAM rests on the kit's
typical-only views and is an estimate.

Stage wall times and peak memory
--------------------------------

Read from each step's ``Elapsed time`` and ``Peak memory`` line in the flow's logs and from the ``Took``
lines inside them.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
     - what took the time
   * - synthesis (canonicalize, Yosys, database)
     - 3 min 6 s
     - 0.9 GB
     -
   * - floorplan, macros, taps, grid
     - 2 min 33 s
     - 1.1 GB
     -
   * - placement (global without and with ports, resize, detailed)
     - 12 min 30 s
     - 1.9 GB
     - global placement 9 min 43 s
   * - clock tree (``4_1_cts``)
     - 29 min 25 s
     - 2.6 GB
     - the tree, its balance and the SRAM feeds; setup repair 8 min 5 s, hold repair 4 min 8 s
   * - global route (``5_1_grt``)
     - 1 h 46 min 22 s
     - 3.6 GB
     - ``repair_design`` with the 10% slew margin 29 min 11 s (it repaired 51 nets with 83 buffers), then
       ``repair_timing`` 1 h 1 min 29 s (setup on 176 of 707 failing endpoints, then hold on 233);
       pin access 4 min 47 s, routing 6 min 57 s
   * - detailed route (``5_2_route``)
     - 2 h 51 min 10 s
     - 17.7 GB
     - eight iterations: 43, 52, 39 and 21 min for the first four (29,570, 3,697, 2,719 and 75 violations),
       then 13, 9, 9 and 0
   * - fill, final database, GDS, final report
     - about 7 min
     - 3.5 GB
     - final report 5 min 35 s
   * - sign-off's extraction for the ECO; the ECO round
     - running when the session landed (09:30 UTC, 5 h 44 min into the run)
     -
     - the extraction passed; the ECO had reached its slew rounds
   * - views, sign-off, own checks
     - not reached
     -
     -

Two stages took most of the run: the global route's repairs (1 h 31 min) and detailed routing (2 h 51 min,
against 78 min on twelve threads for release 1.0's route of a block of nearly the same size, record of
release 1.0; the cause of the difference was not found). Together with the steps after routing (release 1.2's
sign-off alone took about 40 minutes), the run would take about seven hours, not five.

Figures by stage
----------------

The clock lines after the tree come from the fixed report script (commit 30b57c1, which leaves the SRAM
clock pins out of the register figure) run on a copy of this run's tree database with placement parasitics;
the run's own report, of b344207, mixed the 17 SRAM read clock pins into the register figure (95.2 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after global route
     - after detailed route
   * - setup at SS (failing endpoints)
     - -5.4 ps (5)
     - -13.7 ps (5)
     - -48.6 ps (112), total -1.375 ns
   * - hold at FF
     - +6.9 ps
     - +8.2 ps
     - -20.9 ps (37 endpoints)
   * - hold cells (instance names ``hold*``)
     - 2,293
     - 2,456
     - 2,456 (routing adds none)
   * - clock tree cells; cells
     - 3,213; 78,348
     - 3,213; 78,604
     - as at global route
   * - cell area
     - 11,825 um2
     - 11,854 um2
     - as at global route
   * - ``clk_core`` registers at SS
     - 13,409 within 38.4 ps (483.4 to 521.8 ps)
     - 97.6 ps with the SRAM read clock pins mixed in (report of b344207)
     - 91.5 ps with the SRAM read clock pins mixed in (report of b344207); the registers alone not read
   * - project's skew measure (SRAM pins at their planned lead)
     - 71.9 ps
     - 103.3 ps (report of b344207, SRAM pins counted twice)
     - 101.7 ps (report of b344207, SRAM pins counted twice)
   * - SRAM clock pins from the register mean at SS
     - -135.9 to -14.0 ps
     - -143.4 to -18.3 ps
     - -130.4 to -4.0 ps
   * - port registers from their clock's mean at SS
     - 23.2 ps
     - 30.4 ps
     - 29.3 ps
   * - worst clock pin slew over the loaded corners
     - 48.1 ps
     - 61.3 ps
     - 55.7 ps
   * - scan enable tree
     - 785 leaves of at most 24 SE pins (mean 17.3), 127 branch buffers, SE slew 90.5 ps at SS (placement
       parasitics)
     -
     -
   * - overflow; wire
     -
     - none; 1,130,886 um
     - 0 violations; 964,069 um, 960,552 vias
   * - pins over the library's 320 ps slew
     -
     -
     - 7 at SS (worst 337.6 ps, ``_096565_/A``)

Against the release's aims at the stages reached: setup at global route (-13.7 ps) is within the -20 ps
asked of the routed database before the ECO; the hold cells (2,456) are under 3,000; the cell area
(11,854 um2) is 60 um2 over release 1.2's 11,794 um2; the registers' skew after the tree (38.4 ps) is within
60 ps, but the SRAM read clocks arrive up to 71.9 ps before the mean (426.7 against 498.6 ps) where 40 ps
was planned, and the write clocks up to 135.9 ps before it where 90 ps was planned, so the
project's measure reads 71.9 ps, and a sign-off figure that counts the SRAM clock pins among the registers
would read about 95 ps. None of these is a routed, extracted or signed-off figure.

Routed database
---------------

The routed figures above are the flow's final report (``6_final.rpt``, the flow's own extraction). The ECO
step then read sign-off's parasitics of this database (``signoff run --only parasitics``, which passed) and
printed, before changing anything::

   Before the ECO: setup slow -48.6 ps, fast 169.6 ps; hold slow 23.6 ps, fast -20.9 ps
   Before the ECO: 46 pins over the slew limit

(the limit there is the round's, 288 ps). So item 1 of the release is not met by this run: the routed
database before the ECO has seven pins over 320 ps and setup at SS 28.6 ps worse than the -20 ps allowed. The
worst setup path (``u_cam.stored_valid[17]`` to ``u_cam.pick_addr[23]``) runs through a placement buffer
with 23 loads (``place14357``, 65 ps) into an AOI22 of 127 ps; setup went from -13.7 ps at global route to
-48.6 ps routed, so the global-route estimate was optimistic by about 35 ps on this path class. Hold at FF
misses on 37 endpoints after routing, where global route had none. The ECO split six nets on setup misses
and mended 15 of 16 slew nets in its first round; one port net (``mem_fill_data[84]``) has no driver cell to
mend. Its result was not read before the session landed.

A copy for the global route's time
----------------------------------

A copy of this run's tree database ran the global-route stage on the three free cores (12 to 14, three
threads) with ``TNS_END_PERCENT = 5`` in place of 25, to see whether the setup repair's share of endpoints
sets its time. ``repair_design`` took 27 min 49 s there (29 min 11 s on twelve threads): it is bound to one
thread. The setup repair ended at the same -11.9 ps as the run's, with 2 failing endpoints in place of 3; its
log has no time stamp, and the copy ended with the session during its hold repair, so its time was not
measured.

What this means for the next attempt
------------------------------------

Not yet tried, and each needs its own judging run:

- The global route's ``repair_design`` walks all 80,657 nets on global-route parasitics to repair 51.
  ORFS can skip its incremental repair (``SKIP_INCREMENTAL_REPAIR``) and let the post-global-route hook mend
  only the nets over 288 ps by the ECO round's slew rules, which work on the violators alone.
- The setup repair at global route took most of an hour for a WNS moved from -37.7 to -11.9 ps; the same
  repair at the tree stage took 8 minutes. A bound on its time, or a larger share at the tree stage, needs a
  run to judge.
- Detailed routing took more than twice release 1.0's time; its iterations should be compared with that
  route's on the same cores before anything is changed.
- Setup lost 35 ps and hold 29 ps from global route to the routed database. The ECO round is meant to mend
  what is left; whether one round can mend -48.6 ps over 112 endpoints with sizing alone is not known.
- The run should start in the first minutes of a session and resume from its stamps in the next if it is cut.
