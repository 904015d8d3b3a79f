One-pass flow for release 1.3
=============================

Release 1.2 closed by a chain of five ECO rounds on top of a flow that left the scan enable tree unbounded,
judged slew at the library's 320 ps before routing, balanced the gated branches of the clock tree only
coarsely and fixed the two-port SRAMs' write hold with a delay cell on every bit. This record covers the
changes that move those fixes into the stages where the misses arise, judged at the tree stage and at global
route on copies of one placement, and a trial route of the resulting flow.

Every run below started from one placement database, built on this machine from a clean build folder at
40ee10d (``make place``, eight threads on cores 0 to 7, 21 minutes from synthesis). Each variant was a
clone of the repository with its changes, a copy of that placement, and the flow's own stage targets
(``do-3_4_place_resized`` on) on the cores named. The figures are the flow's own stage reports (placement
parasitics after the tree, global-route parasitics after global routing), at SS with OCV and uncertainty,
hold at FF. Figures that pass through an SRAM are estimates.

Baseline: release 1.2's flow on this machine
--------------------------------------------

``make cts`` at 40ee10d on cores 0 to 5 (six threads)::

   setup slow: worst -27.7 ps, total -0.051 ns, 5 failing endpoints
   hold fast: worst 6.5 ps, total 0.000 ns, 0 failing endpoints
   cells: 76908 (buffers 8886, inverters 9416, hold buffers 2520, clock tree 2323), taps 6443, fill 0, macros 18
   cell area 11548 um2, utilization 56.9% (cells, taps and macros over the core of 39779 um2)
   clock clk_core slow: 13426 registers, insertion mean 400.5 ps, min 308.7, max 468.3, skew 159.6 ps
   port registers slow: 2745 registers, farthest from their clock's mean 67.8 ps (u_drain.eng_ready_q$_SDFF_PN0_/CLK)

Where the skew comes from
-------------------------

The tree before repair (``4_1_cts_tree.odb`` of the baseline) was read register by register, with each
register's clock gate, the gate's depth in the tree and the spread of its registers. The 3,054 free registers
arrive within 408 to 429 ps at SS (5th to 95th percentile), but the 10,355 gated ones spread from 335 to
452 ps. The builder puts the gates' clock pins at depths 4 to 9, so a gate's registers arrive between 57 ps
early and 30 ps late against the free mean:

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - gate depth
     - mean from the free registers (ps)
     - spread inside the subtree (ps)
   * - ``u_cam.g_entry[10].u_gate``
     - 44
     - 8
     - +29.6
     - 2.5
   * - ``u_inflight.g_slot[18].u_record_gate``
     - 38
     - 9
     - +14.0
     - 2.7
   * - ``u_ingress.u_a0_gate``
     - 620
     - 4
     - -37.9
     - 26.6
   * - ``u_drain.u_d4_gate``
     - 342
     - 4
     - -45.8
     - 78.0
   * - ``u_data.u_a2_gate``
     - 583
     - 4
     - -47.3
     - 17.0
   * - ``u_miss.u_evict_gate``
     - 652
     - 4
     - -57.0
     - 26.8

Inside a wide subtree the branches differ too: the leaves of ``u_d4_gate`` (all at depth 8) fall into groups
at 335 to 345, 369 to 376 and 409 to 412 ps. One free leaf at 468 ps was a split leaf's copy buffer for one
east port register (``u_drain.eng_ready_q``), fed from its far leaf's input.

A first attempt moved each gate's clock pin to the free net within 60 um whose arrival would bring its
registers to the free mean, three passes. It did not converge: the gates' offsets went from -51.6 to +28.9 ps
to -59.9 to +78.6 ps, and the free mean from 413.8 to 432.0 ps, because a hundred gates moved onto the few
upper nets within reach and slowed them. It was dropped.

The tree is now balanced from the leaves up (``flow/post_cts.tcl``, tree balance): at every branch net each
child buffer or gate that arrives earlier than the latest child of five registers or more gets BUFx2 delay
cells ahead of its input, one for each 18 ps. On the baseline tree, in a scratch session with two passes,
this took the spread over all registers from 133.8 to 47.8 ps at placement parasitics, with 216 delay cells,
and raised the mean from 400.6 to 471.5 ps. A second pass that mends every gap again only raised the tree,
so later passes mend gaps of more than 1.5 steps.

Variants at the tree stage and global route
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - changes against the baseline
     - cores
     - result
   * - A
     - HB3xp67 and HB4xp67 freed for hold repair; the two-port SRAMs' ``wclk`` on a buffer of its own 90 ps
       ahead of the registers' mean; slew repaired to 288 ps at placement and global route
     - 6 to 11, then 0 to 7
     - tree and global route, figures below
   * - B
     - A and the tree balance
     - 8 to 11
     - stopped in setup repair, replaced by C
   * - C, first
     - B, the scan enable tree (``flow/scan_enable_tree.tcl``), ``test_mode`` buffered, small split groups
       joined to a nearer leaf, SRAM clock taps chosen at or before their planned arrival with delay cells
       for the rest
     - 8 to 11
     - clock pin slew 132 ps, skew 193.2 ps: the SRAM feeds had taken delay cells' nets as taps
   * - C
     - the same, with SRAM taps on the tree's own branch nets only
     - 0 to 11
     - tree, global route and the trial route below
   * - D
     - C, with the lone register's copy fed from a branch net, a last balance pass after the scan enable
       tree, and slew repair at the tree stage
     - 12 to 14
     - tree only, figures below

Figures of each variant, from the flow's stage reports (``4_cts.rpt`` after the tree step's repair,
``5_1_grt.rpt`` after global route and its repair). The skew is the spread over the ``clk_core`` registers
at SS; "planned" adds the SRAM clock pins at their planned lead (the project's measure, defined in the
specification's clock tree section; printed from run D on).

.. list-table::
   :header-rows: 1

   * - figure
     - baseline (release 1.2's flow), tree
     - A, tree
     - A, global route
     - C, tree
     - C, global route
     - D, tree
   * - setup at SS (ps)
     - -27.7 (5)
     - -1.4 (1)
     - -4.2 (3)
     - -21.8 (2)
     - -23.5 (14)
     - -20.7 (1)
   * - hold at FF (ps)
     - +6.5
     - -17.2 (1)
     - +9.0
     - -24.1 (1)
     - -25.6 (1)
     - -33.4 (1)
   * - hold cells (by name)
     - 2,520
     - 2,181
     - 2,703
     - 2,017
     - 2,098
     - 2,466
   * - cell area (um2)
     - 11,548
     - 11,601
     - 11,649
     - 11,739
     - 11,766
     - 11,784
   * - ``clk_core`` skew at SS (ps); planned
     - 159.6
     - 161.7
     - 148.4
     - 102.8
     - 120.8
     - 93.2; 102.9
   * - clock pin slew (ps, worst over SS and FF)
     - 53.1
     - 49.3
     - 59.9
     - 132.0
     - 124.5
     - 45.7
   * - port registers from the mean at SS (ps)
     - 67.8
     - 92.4
     - 73.5
     - 42.0
     - 40.0
     - -35.2
   * - stage wall time
     - tree 19 min (6 threads)
     - tree 23 min (6 threads)
     - global route 62 min (8 threads), 43 of them setup repair
     - tree 27 min (12 threads)
     - global route 64 min (12 threads), 21 of them slew repair
     - tree 46 min (3 threads)

What each variant showed:

- **Hold cells.** HB3xp67 and HB4xp67 took the tree step's hold cells from 2,520 to 2,181 (A), all of them
  HB4xp67. At A's global route, 2,703: 1,857 ahead of logic (mostly the input buffers of ``wb_data``,
  ``wb_mask``, ``wb_addr`` and the ``cmd_`` ports on their way to the port registers, whose minimum input
  delay is 0), 504 at scan inputs, 222 at register data pins and 120 at SRAM write pins. Release 1.2 had
  1,126 at ``wdata_in`` alone; the write clock's 90 ps lead took them to 119.
- **Clock pin slew.** C's first tree had 132 ps at one register: a split leaf's lone east port register
  (``u_drain.eng_ready_q``) had been joined to the nearest leaf, 60 um away, whose slew then broke. D feeds
  its copy buffer from a branch net instead (45.7 ps).
- **SRAM feeds.** In C's first tree the SRAM clock buffers had taken the balance's BUFx2 nets as taps, and the
  registers below them went to 593.9 ps. Taps are now the tree's own branch nets only. The leads reached
  are still off their plan by up to 25 ps (the ``wclk`` of the data SRAMs at 67 to 113 ps for a plan of 90),
  which is most of the difference between D's two skew figures.
- **Balance.** D's tree was balanced by means, child against latest sibling, before repair: 415.8 to 467.4 ps
  after the first passes, but 396.4 to 489.6 ps once the SRAM feeds and the scan enable tree were in, since
  gaps under a step at each level added up. The balance by the latest register against a global target
  (the flow as committed, cd44f60) was judged on D's tree in a scratch session: two passes, 323 delay cells,
  the 13,409 registers of the tree from 467.6 to 493.9 ps (26.3 ps; 1st to 99th percentile 470.4 to
  490.7 ps).
- **Global route.** No overflow in A or C (C: 1,142,049 um, M2 to M4 at 41 to 49% use, M7 at 4.7%). C's
  repair of 55 slew misses on global-route parasitics took 21 minutes, because each repaired net is routed
  again; the flow now runs the same repair at the tree stage on the placement estimate first. A's setup
  repair of every failing endpoint took 43 minutes; it now works on the worst quarter (C: 108 of 432).
- **Hold at one scan hop.** From C on, one scan input (``u_inflight.ready_q``, fed from
  ``u_drain.g_decode[1].u_int.uncorrectable``) misses hold by 24 to 38 ps at SS and FF after repair
  (RSZ-0064); its capture leaf arrives 86 ps after the launch leaf. It is left to the balanced tree and the
  ECO round.

The committed flow at the tree stage
------------------------------------

Variant E is the flow as committed at cd44f60 (cores 12 to 14, three threads, 57 minutes for the tree step,
shared with other runs). The balance passes printed, over the registers of ``clk_core``'s tree::

   Tree balance pass 0: target 442.6 ps, 354 delay cells on 337 pins, clk_core registers 414.6 to 447.2 ps at the slow corner
   Tree balance pass 1: target 445.4 ps, 227 delay cells on 227 pins, clk_core registers 416.0 to 448.5 ps at the slow corner
   Tree balance pass 0: target 490.5 ps, 334 delay cells on 327 pins, clk_core registers 465.8 to 495.4 ps at the slow corner

and the tree step's report after repair::

   setup slow: worst -21.9 ps, total -0.034 ns, 4 failing endpoints
   hold fast: worst 7.8 ps, total 0.000 ns, 0 failing endpoints
   cells: 78696 (buffers 10614, inverters 9423, hold buffers 2579, clock tree 3281), taps 6443, fill 0, macros 18
   cell area 11855 um2, utilization 57.7% (cells, taps and macros over the core of 39779 um2)
   clock clk_core slow: 13426 registers, insertion mean 480.5 ps, min 378.5, max 495.4, skew 117.0 ps
   SRAM clock pins slow: 26 pins, from the register mean -130.7 to -25.1 ps
   clk_core skew slow with the SRAM clock pins at their planned lead: 150.3 ps
   port registers slow: 2745 registers, farthest from their clock's mean 14.8 ps (u_ingress.a0_data[211]$_DFF_P_/CLK)

The scan hop that missed hold in C and D now passes, and the port registers sit within 14.8 ps of the mean.
Three things are not yet right:

- The stage report counts 13,426 ``clk_core`` registers, the balance 13,409 (the registers of the tree from
  the ``clk_core`` port through buffers and gates). The 17 that the balance does not see are not registers:
  they are the SRAMs' read clock pins (``rclk`` of the nine two-port SRAMs, ``clk`` of the eight single-port
  ones), which OpenSTA lists among ``all_registers -clock_pins`` because the SRAM views model them as
  sequential. A walk of E's tree database from each early clock pin to the ``clk_core`` port (a scratch
  script in the session of the next section) found all 17 on SRAM masters, from 378.5 ps
  (``u_data.u_bank[3].u_sram.u_macro/rclk``) to 438.6 ps. The stage report therefore mixed the SRAM pins,
  at their raw arrival, into the register figure, and counted them a second time, at their planned lead,
  in the project's measure. Commit "Stage report: the register clock figures leave out the SRAM clock
  pins" separates them; on E's tree database (placement parasitics, the report script alone rerun) it
  prints::

     clock clk_core slow: 13409 registers, insertion mean 480.5 ps, min 465.8, max 495.4, skew 29.7 ps
     clock clk_core slow with the 17 SRAM clock pins that OpenSTA counts as register clock pins: min 378.5, max 495.4, spread 117.0 ps
     SRAM clock pins slow: 26 pins, from the register mean -130.7 to -25.2 ps
     clk_core skew slow with the SRAM clock pins at their planned lead: 110.3 ps

  So after repair the registers of E's tree arrive within 29.7 ps at SS; the project's measure is set by the
  SRAM clock pins, whose leads miss the plan by up to about 60 ps (the read clocks of four two-port SRAMs
  arrive about 100 ps before the mean, against a planned 40 ps).
- The last pass, after the SRAM feeds and the scan enable tree, needed 334 delay cells and moved the target
  from 445 to 490 ps: the SRAM clock buffers load the branch nets they tap with up to 150 um of wire. The
  second pass before it gained nothing (227 cells). In all, about 900 BUFx2 clock cells, 800 more than the
  baseline's tree, and a cell area of 11,855 um2, above release 1.2's 11,794 um2. A variant F that feeds the
  SRAMs before the balance and trims their delay cells after it (one pass, then the last pass) was running
  at the end of this session: its first pass needed 303 cells with the target at 477.9 ps.
- The SRAM clock leads reached are up to about 60 ps off their plan, so the project's measure with the SRAM
  pins reads 110.3 ps (150.3 ps as the committed report script printed it, with the SRAM pins counted
  twice).

Not done
--------

- No variant has been routed, extracted or signed off. A trial detailed route of C (twelve threads) was
  running at the end of this session, in its first optimization iteration (28,843 violations after the
  first pass), and did not finish.
- The one ECO round has run as far as fill on a tree-stage database with stand-in parasitics only; its
  routing of the changed nets, the Liberty model check on real views and the new layout picture on a routed
  database have not run.
- Scan hops across leaves were not reordered by arrival. A, without the balance, had 504 hold cells at scan
  inputs at global route; E's balanced tree has no hold miss after its repair, and how many of its hold
  cells sit at scan inputs was not counted.
- Clock power of the delay cells has not been measured.
- The release run from an empty ``build/`` was not made in this session; the first attempt, at b344207, has
  its own record (``runs/rebuild_1_3_first.rst``).
