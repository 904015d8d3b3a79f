Release 1.1: ECO rounds two and three
=====================================

Release 1.0 ended with one ECO round on the routed database and the whole sign-off on its output: SIGNOFF
OPEN, setup -29.5 ps at SS, hold -16.5 ps at FF, 188 pins over the slew limit at SS and four port registers
77.0 ps from the ``clk_core`` mean. That round repaired against sign-off's parasitics, but it estimated the
clock nets it changed and then routed every net afresh, clock nets too, so its database came out with other
clock arrivals than it had repaired against: its own figures (+0.2 ps setup, +10.0 ps hold) did not hold.

This release adds later ECO rounds (``flow/eco_round2.tcl``, one make macro for each round). Each reads the
round before it with sign-off's parasitics of that database and keeps the wires of every clock net it does not
change, so that the clock arrivals it repairs against are the ones sign-off reads again.

Both runs below used the release clone of 1.0 (``/var/cache`` folder, session 4's build): the clone moved
forward to the commit named, every stage through the first ECO round kept its stamp (their inputs' content
did not change), and ``make signoff SIGNOFF_ARGS=--record`` ran the new rounds, the views, the whole sign-off
and the seven own checks on twelve pinned cores (``FLOW_CPUS=0-11 FLOW_THREADS=12 SIGNOFF_CPUS=0-11
SIGNOFF_THREADS=12``), each with a new empty home. The databases through the first round are therefore those
of release 1.0, bit for bit.

Timing is at SS with OCV and uncertainty, hold at FF, both modes. Every figure through an SRAM rests on the
kit's typical-only views and is an estimate.

Second round (commit 665f1a7)
-----------------------------

Diagnosis on sign-off's parasitics of the first round's database, read in an OpenROAD session (its slack
equals sign-off's, -29.5 ps):

- **Setup.** The 12 failing paths run from an entry's ``slot_valid`` to ``pick_addr`` and lose most of their
  time on the wires of two placement buffers: ``place15292`` (BUFx3, 11 loads, 33 fF) hands its far AO22 a
  slew of 246 ps after 79 ps of wire, and ``place14133`` (BUFx10, 34 loads, 60 fF) its AOI22 191 ps after
  59 ps. The launch register's gated leaf arrives 57 ps after the capture register's.
- **Hold.** The 15 failing scan hops launch from entries whose gates the first round moved one level up the
  tree (entry 26 launches at 220.9 ps, entry 31 captures at 314.2 ps at FF): the round's hold cells had been
  placed against estimated arrivals of those nets.
- **Slew.** Every pin over the limit sees about the same slew at SS and FF (428 and 424 ps on the worst), so
  wire resistance, not the driver, sets it. The 40-load parts that the first round split off the scan enable
  tree, and two far ``test_mode`` loads 260 um from the port buffer, are the misses.
- **Port window.** Entry 2's gate stayed on ``clknet_leaf_23`` while the first round moved five gates onto the
  net ahead of that leaf's buffer; entries 2, 35 and 40 have port registers 57.8 to 77.0 ps after the mean.

The round's rules, each stated in the script: the port-window retap of the first round, with sign-off's
arrivals; nets on failing setup paths whose load pin sees 60 ps more slew than its driver are split by place
(parts of at most 8 loads within 30 um, a BUFx4f of the driver's threshold each, a single far load staying
with the driver); nets with a pin over the slew limit whose worst pin sees more than 1.5 times the driver's
slew are split by place into parts of at most 20 loads within 50 um, each with a BUFx16f, with repeaters
every 80 um between driver and part; other slew misses take the next stronger cell; sizing and pin swaps
for setup with 10 ps of margin; hold cells with the flow's 10 ps margin. Parts are cut at the widest gap in
the middle half of the loads' order, which keeps neighbouring pins together (a first version that halved by
count put two pins 0.2 um apart under two buffers, and hung single loads off BUFx10 copies).

Judged before routing (repair-only run on a copy, then in the run itself, with the same figures)::

   ECO round 2, before: setup slow -29.5 ps, fast 171.6 ps; hold slow 9.5 ps, fast -16.5 ps
   ECO round 2: 3 clock gates take their clock further up the tree: u_cam.g_entry\[2\].u_gate.u_icg 1 level(s) up to delaynet_33_clk_core (45.7 ps earlier, latest port register 77.0 to 31.3 ps); ... entry 35 57.8 to 13.2 ps; entry 40 65.2 to 19.7 ps
   ECO round 2: 7 nets on setup misses split by place: net14131: 34 loads, 8 new BUFx4f_ASAP7_75t_L ...
   ECO round 2: slew round 1: 300 pins over the limit on 15 nets
   ECO round 2: slew round 2: 2 pins over the limit on 1 nets
   ECO round 2: slew round 3: 0 pins over the limit on 0 nets
   [INFO RSZ-0051] Resized 37 instances: 30 up, 0 up match, 0 down, 7 VT
   [INFO RSZ-0032] Inserted 97 hold buffers.
   ECO round 2, after repair, with the changed nets estimated from placement: setup slow 10.0 ps, fast 186.7 ps; hold slow 20.2 ps, fast 10.1 ps
   ECO round 2: 250 new or resized cells to legalize
   ECO round 2: 442 nets changed; 77820 nets lose their wires and are routed again; 1941 clock nets keep theirs

The slew rule split 14 nets of 60 to 99 loads, most of them scan enable leaves, with 74 new BUFx16f, and gave
the net behind one of the first round's port buffers (``eco_port_net22367``, 5 loads) two BUFx16f with a
repeater each. Detailed routing took 75 minutes on twelve threads and ended clean in its
seventh iteration without a stop (no DRT-1231)::

   Number of violations = 29470, 2389, 1220, 48, 12, 12, 0

It left 943,709 um of signal wire and 917,934 vias.

Whole sign-off on the second round's database::

   SIGNOFF FAIL brunnera_sb (not signed off): 25 passed; failed: clocks; open: slack, electrical
   fail setup/func/SS: -0.011409 ns (at least 0), u_drain.d3_own$_DFF_P_/QN to u_drain.evict_addr[25]$_DFF_P_/D; 9 of 29231 endpoints miss, by 0.03198 ns in all
   fail slew/func/SS: 136 pins over; worst u_inflight.g_queue[0].word[77]$_DFF_P_/SE 0.3523 ns (at most 0.32)
   fail slew/func/FF: 237 pins over; worst u_inflight.g_queue[0].word[77]$_DFF_P_/SE 0.3697 ns (at most 0.32)
   fail pending/*: nothing fails under the pending row brunnera_sb:clocks: remove the row

Every hold check passed (worst +0.8 ps at FF, +9.9 ps at TT, +22.1 ps at SS), and so did every clock check:
the port registers' spread from the mean fell to 47.4 ps (limit 55.6 ps), clock pin slew 48.2 ps at TT.
``clocks`` failed only because its pending row had nothing left under it. The clock arrivals held because
the clock wires did: the clock mean at SS moved from 402.8 to 402.1 ps. The seven own checks passed.

What was left: the new setup path runs from ``u_drain.d3_own`` through ``place17188`` (BUFx10, 54 loads,
72 fF) whose far NOR2 sees 123 ps; and the slew misses moved to eight scan enable leaves of 80 to 100 loads
that neither round had touched, since each was under the limit before the full reroute of the signal nets.

Third round (commit bcff810)
----------------------------

The same script on sign-off's parasitics of the second round's database, as variant ``eco3``. Judged before
routing::

   ECO round 2, before: setup slow -11.4 ps, fast 184.3 ps; hold slow 20.4 ps, fast 0.8 ps
   ECO round 2: 0 clock gates take their clock further up the tree:
   ECO round 2: 2 nets on setup misses split by place: net17186: 54 loads, 9 new BUFx4f_ASAP7_75t_L ...; net15405: 36 loads, 5 new BUFx4f_ASAP7_75t_R ...
   ECO round 2: slew round 1: 237 pins over the limit on 8 nets
   ECO round 2: slew round 2: 0 pins over the limit on 0 nets
   [INFO RSZ-0051] Resized 17 instances: 7 up, 0 up match, 0 down, 10 VT
   [INFO RSZ-0032] Inserted 17 hold buffers.
   ECO round 2, after repair, with the changed nets estimated from placement: setup slow 11.0 ps, fast 184.3 ps; hold slow 20.4 ps, fast 10.1 ps

(The script's messages name the second round, whose script it is.)

155 nets changed and 100 cells were legalized; every signal net lost its wires and 1,945 clock nets kept
theirs. Detailed routing took 67 minutes on twelve threads and ended clean in its ninth iteration::

   Number of violations = 29119, 2412, 1425, 52, 7, 6, 2, 2, 0

Whole sign-off on the third round's database (the run of record, ``--record``)::

   SIGNOFF FAIL brunnera_sb (not signed off): 25 passed; failed: slack, clocks; open: electrical
   fail slew/func/SS: 12 pins over; worst u_drain.g_decode[3].u_int.data[80]$_DFF_P_/SE 0.3287 ns (at most 0.32)
   fail slew/func/FF: 60 pins over; worst u_drain.g_decode[3].u_int.data[80]$_DFF_P_/SE 0.3432 ns (at most 0.32)
   fail pending/*: nothing fails under the pending row brunnera_sb:slack: remove the row
   fail pending/*: nothing fails under the pending row brunnera_sb:clocks: remove the row

Setup and hold pass at every corner in both modes, and so does every clock check: ``slack`` and ``clocks``
failed only on their stale pending rows, which this release removes. The one open class is slew, on scan
enable pins of one leaf that no round split. The seven own checks passed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.0 (first round)
     - second round
     - third round
   * - setup at SS, TT, FF (func)
     - -29.5 (12), +120.7, +179.5 ps
     - -11.4 (9), +120.3, +181.7 ps
     - +0.2, +121.4, +181.6 ps
   * - hold at SS, TT, FF
     - +9.5, -4.8 (2), -16.5 ps (15)
     - +22.1, +9.9, +0.8 ps
     - +28.3, +16.8, +9.2 ps
   * - slew pins over the limit, SS / TT / FF
     - 188 / 180 / 292 (worst 428 ps)
     - 136 / 137 / 237 (worst 370 ps)
     - 12 / 12 / 60 (worst 343 ps)
   * - port registers from the clk_core mean (limit 55.6 ps)
     - 77.0 ps
     - 47.4 ps
     - 47.5 ps
   * - clk_core skew at SS; clock pin slew at TT
     - 134.4 ps; 47.5 ps
     - 131.5 ps; 48.2 ps
     - 131.9 ps; 48.3 ps
   * - placed cells; hold cells (by name)
     - 78,254; 3,712
     - 78,475; 3,809
     - 78,560; 3,826
   * - signal wire; vias
     - 944,972 um; 947,920
     - 943,709 um; 917,934
     - 943,943 um; 918,425
   * - IR drop; DRC; power
     - 1.62%; 0; 118.8 mW
     - 1.62%; 0; 118.8 mW
     - 1.62%; 0; 118.8 mW

Not done in this release: the committed layout picture and drop maps are release 1.0's (``make route-image``
and ``make drop-map`` were not run on the third round's database); the hand-off views were rebuilt by the run
(``make views``) but their sizes and the OpenSTA model check of release 1.0's record were not repeated;
``signoff run --release`` was not run, since the verdict is not PASS.

A fanout bound at placement (judged at the tree stage, stopped)
---------------------------------------------------------------

The closure issue names a fanout bound at placement for the scan enable tree and the placement buffers. On a
copy of the release build from global placement on (three threads, cores 12 to 14), ``set_max_fanout 24``
on the design in the resize step's session made ``repair_design`` insert 1,478 buffers in 528 nets (499
fanout misses) where the release run inserted 203 in 30. The tree stage's setup repair then started from
-309.5 ps on 2,011 endpoints, against -117.0 ps on 366 in the release run, and after 460 iterations stood at
-58.6 ps on 2,011, where the release run ended at -16.3 ps. The bound adds a buffer level to every wide net,
critical ones too, so the run was stopped; a bound is kept for the scan enable tree alone, built by place as
the ECO rounds now split it, for the next full run.

CI placement figure
-------------------

Release 1.0 listed as untraced that CI's global placement read -46.0 ps at d9caf39 and +9.3 ps at 3d82e18
with the same inputs. The MD5 sums of ``3_3_place_gp.odb`` trace it to the cores a run is pinned to, not to
the thread count: pinned to cores 12 to 14 it came out the same at four threads (3d82e18) and at three
(665f1a7, +9.3 ps both), and pinned to four cores (8 to 11, d9caf39) or eight (0 to 7, the release run)
it came out as the other database (-46.0 ps). Which library reads the pinned core count was not found.
Both figures meet the -56 ps bar.
