Runs
====

Each row is a run of the design that decided something, under the title of its record. Timing is at the slow
corner (SS, 0.63 V, 100 C) with OCV and clock uncertainty, and hold at the fast corner. Every figure that
passes through an SRAM rests on the kit's typical-only views and is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS at placement (ps)
     - WNS at global route (ps)
     - WNS extracted (ps)
     - TNS (ns)
     - hold (ps)
     - hold cells (by name)
     - clk_core skew at SS (ps)
     - stage wall time
     - ECO rounds
     - overflow
     - DRC
     - area (um2)
     - cells, synthesized
     - cells, routed
     - utilization
   * - Floorplan bring-up
     - floorplan, after two flow fixes
     - not timed
     - not routed
     - not routed
     - not timed
     - not timed
     - not built
     - not built
     - not recorded
     - none
     - not routed
     - not run
     - die 228.69 x 191.43 um
     - 77,865
     - not routed
     - 54.0% at floorplan start
   * - Constraints bring-up
     - early sign-off on netlist and placed database
     - not timed
     - not routed
     - not routed
     - not timed
     - not timed
     - not built
     - not built
     - not recorded
     - none
     - not routed
     - not run
     - as first placement
     - 77,865 and 75,424
     - not routed
     - as first placement
   * - First placement
     - global placement, no repair
     - -126.8
     - not routed
     - not routed
     - -142.8
     - -11.5 (ideal clocks)
     - not built
     - not built
     - synthesis 2.5 min, floorplan 1.9, global placement 7.4
     - none
     - placement density 0.099, not routed
     - not run
     - die 43,008, cells 11,886
     - 75,424
     - not routed
     - 54.0% at floorplan start, 55.3% after global placement
   * - Second placement
     - global placement, no repair
     - -60.4
     - not routed
     - not routed
     - -6.2
     - -11.2 (ideal clocks)
     - not built
     - not built
     - not recorded
     - none
     - placement density 0.099, not routed
     - not run
     - die 44,399, cells 12,422
     - 80,682
     - not routed
     - 54.0% at floorplan start, 54.8% after global placement
   * - Placement at 48 entries
     - global placement, no repair
     - -30.8
     - not routed
     - not routed
     - -1.1
     - -11.4 (ideal clocks)
     - not built
     - not built
     - not recorded
     - none
     - not routed
     - not run
     - die 41,518, cells 11,638
     - 69,953
     - not routed
     - 54.0% at floorplan start
   * - Entry count and the A1 path
     - global placement, no repair (several)
     - -23.5 to -61.4
     - not routed
     - not routed
     - see record
     - not timed
     - not built
     - not built
     - not recorded
     - none
     - not routed
     - not run
     - see record
     - 68,575 to 81,304
     - not routed
     - 54.0% at floorplan start
   * - First clock tree
     - clock tree and its repair, two runs (WNS -0.3, then -16.5 ps after the tree)
     - not recorded
     - not routed
     - not routed
     - 0.000, then -0.017
     - 8.5, then 7.1 (placement parasitics)
     - not recorded
     - not recorded
     - not recorded
     - none
     - not routed
     - not run
     - die 44,690, cells 14,055 then 14,020
     - 81,393
     - 98,962 then 98,487 after repair
     - 58.7%, then 58.6% after repair
   * - First global routes
     - global route, stopped twice
     - not timed
     - not timed
     - not routed
     - not timed
     - not timed
     - not recorded
     - not recorded
     - not recorded
     - none
     - 2,347 gcells after 15 extra iterations, then 0
     - not run
     - as first clock tree
     - 81,393
     - not routed
     - as first clock tree
   * - Clock tree at 48 entries
     - clock tree and its repair (WNS -17.7 ps after the tree); global route stopped
     - not recorded
     - not recorded
     - not routed
     - -0.018
     - 8.6
     - not recorded
     - not recorded
     - tree step 22 min, 16 of them hold repair
     - none
     - not finished, stopped at the tenth extra iteration
     - not run
     - die 41,518, cells 12,356
     - 69,953
     - 88,327 after the tree, not routed
     - 54.0% at floorplan start, 59.0% after the tree
   * - First full pass
     - detailed route, GDS and the whole sign-off run; ECO not reached
     - +4.3
     - -606.0 (before its repair, stopped)
     - -683.1
     - -307.1
     - -32.6 (FF), -9.2 (SS)
     - 10,867
     - 125.2
     - detailed route 70 min (8 threads), global route 15 min
     - none
     - 0 after 25 extra iterations
     - 0 router markers; 367 deck markers in two grid rules
     - die 41,528, cells 12,140
     - 69,607
     - 85,082
     - 53.99% at floorplan start, 58.4% routed
   * - Closure bundle to global route
     - global route, stopped in its setup repair
     - -0.2 after the tree's repair
     - -160.5 before repair, -53.9 when stopped
     - not routed
     - -0.000 after the tree
     - +7.2 (FF, after the tree)
     - 4,893
     - 141.5
     - not recorded
     - none
     - 0 after 12 extra iterations
     - not run
     - cells 11,722
     - 69,607
     - 79,233 after the tree, not routed
     - 57.4% after the tree
   * - Release 1.0
     - detailed route, GDS and the whole sign-off run on the routed database; the ECO round in its record
     - -16.7 after the tree's repair; -23.7 on the global-route database
     - -86.4 before repair, -3.1 after
     - -59.1
     - -1.815
     - -2.6 (FF), +20.0 (SS)
     - 3,610
     - 123.0 (sign-off), 138.1 (flow)
     - detailed route 100 min (8 threads), global route 3.6 min, its repair 40 min
     - none (the routed database before the ECO)
     - 0 after 11 extra iterations
     - 0 router markers, 0 judged deck markers
     - die 41,528, cells 11,643
     - 69,607
     - 78,058
     - 53.99% at floorplan start, 57.2% routed
   * - Release 1.0, ECO round (the release)
     - ECO round, views and the whole sign-off with ``--record`` on the ECO database: SIGNOFF OPEN, 25 passed
     - as the row above (the same databases through the final one)
     - as the row above
     - -29.5 after the ECO (ECO's own estimate +0.2)
     - -0.214
     - -16.5 (FF), -4.8 (TT), +9.5 (SS)
     - 3,712
     - 134.4 (sign-off), 150.1 (flow)
     - ECO detailed route 78 min (12 threads), whole sign-off 19 min
     - 1
     - as the row above
     - 0 router markers, 0 judged deck markers
     - die 41,528, cells 11,683
     - 69,607
     - 78,254 logic cells
     - 53.99% at floorplan start
   * - Release 1.1: ECO rounds two and three, second round
     - second ECO round, views and the whole sign-off on its database: SIGNOFF FAIL (stale clocks row), 25 passed
     - as release 1.0
     - as release 1.0
     - -11.4 after the round (its own estimate +10.0)
     - -0.032
     - +0.8 (FF), +9.9 (TT), +22.1 (SS)
     - 3,809
     - 131.5 (sign-off)
     - ECO detailed route 75 min (12 threads)
     - 2
     - as release 1.0
     - 0 router markers, 0 judged deck markers
     - die 41,528, cells 11,723
     - 69,607
     - 78,475 logic cells
     - 53.99% at floorplan start
   * - Release 1.1: ECO rounds two and three, third round (the release)
     - third ECO round, views and the whole sign-off with ``--record``: SIGNOFF FAIL on two stale pending rows, 25 passed; open electrical only
     - as release 1.0
     - as release 1.0
     - +0.2 after the round (its own estimate +11.0)
     - 0.000
     - +9.2 (FF), +16.8 (TT), +28.3 (SS)
     - 3,826
     - 131.9 (sign-off)
     - ECO detailed route 67 min (12 threads)
     - 3
     - as release 1.0
     - 0 router markers, 0 judged deck markers
     - die 41,528, cells 11,743
     - 69,607
     - 78,560 logic cells
     - 53.99% at floorplan start
   * - Release 1.2: ECO rounds four and five, fourth round
     - fourth ECO round (slew judged at 288 ps), views and the whole sign-off with ``--record``: SIGNOFF OPEN, 27 passed; open electrical only (21 pins at FF, worst 333.0 ps)
     - as release 1.0
     - as release 1.0
     - +2.3 after the round (its own estimate +10.7)
     - 0.000
     - +9.3 (FF), +16.6 (TT), +28.0 (SS)
     - 3,829
     - 132.4 (sign-off)
     - ECO detailed route 76 min (12 threads)
     - 4
     - as release 1.0
     - 0 router markers, 0 judged deck markers
     - die 41,528, cells 11,780
     - 69,607
     - 78,676 logic cells
     - 53.99% at floorplan start
   * - Release 1.2: ECO rounds four and five, fifth round (the release)
     - electrical ECO round (91 nets rerouted), views and the whole sign-off with ``--record``: every check passed but the stale pending row of electrical; then with ``--release`` (6e0abf0): SIGNOFF PASS, 29 passed
     - as release 1.0
     - as release 1.0
     - +7.7 after the round (its own estimate +10.4)
     - 0.000
     - +9.6 (FF), +16.6 (TT), +28.0 (SS)
     - 3,830
     - 132.7 (sign-off)
     - ECO detailed route 36 min (12 threads)
     - 5
     - as release 1.0
     - 0 router markers, 0 judged deck markers
     - die 41,528, cells 11,794
     - 69,607
     - 78,720 logic cells
     - 53.99% at floorplan start
   * - Release 1.2: hold cells with the larger delay cells (HB1 to HB4 freed)
     - global route on a copy of the release build from placement on (three threads); judged, not taken
     - as release 1.0
     - -13.4 (7 endpoints; the release run's -3.1 on twelve threads)
     - not routed
     - -0.040 at global route
     - +7.5 (FF), +22.6 (SS) at global route
     - 2,344 after the tree, 2,448 after global route (release run 3,484 and 3,610)
     - not measured (the same tree as the release run)
     - not recorded
     - none (judged at global route)
     - 0 after extra iterations, 1,101,313 um
     - not routed
     - die 41,528, cells 11,623 at global route
     - 69,607
     - 76,891 at global route
     - 53.99% at floorplan start
   * - One-pass flow for release 1.3: baseline (release 1.2's flow on this machine)
     - tree step from a new placement (eight threads, 21 minutes from synthesis)
     - not recorded
     - not routed
     - not routed
     - -0.051 after the tree
     - +6.5 (FF) after the tree
     - 2,520 after the tree
     - 159.6 (flow, tree)
     - tree 19 min (6 threads)
     - none
     - not routed
     - not routed
     - cells 11,548 after the tree
     - 69,607
     - 76,908 after the tree
     - 56.9% after the tree
   * - One-pass flow for release 1.3: variant A (HB1 to HB4, write clock lead, slew margin)
     - global route
     - as the baseline
     - -4.2 (3 endpoints)
     - not routed
     - -0.007
     - +9.0 (FF)
     - 2,181 after the tree, 2,703 after global route
     - 148.4 (flow, global route)
     - tree 23 min (6 threads), global route 62 min (8 threads)
     - none
     - 0
     - not routed
     - cells 11,649
     - 69,607
     - 77,214 at global route
     - 57.2% at global route
   * - One-pass flow for release 1.3: variant C (A, balance by means, scan enable tree, test_mode buffer)
     - global route; detailed route started as a trial
     - as the baseline
     - -23.5 (14 endpoints)
     - not routed
     - -0.089
     - -25.6 (FF, one scan input), -24.5 (SS)
     - 2,017 after the tree, 2,098 after global route
     - 120.8 (flow, global route)
     - tree 27 min (12 threads), global route 64 min (12 threads)
     - none
     - 0, 1,142,049 um
     - not routed
     - cells 11,766
     - 69,607
     - 77,540 at global route
     - 57.5% at global route
   * - One-pass flow for release 1.3: variant D (C, copy fed from a branch net, last balance pass)
     - tree step; the balance against a global target judged on its tree in a scratch session
     - as the baseline
     - not routed
     - not routed
     - -0.021 after the tree
     - -33.4 (FF, one scan input)
     - 2,466 after the tree
     - 93.2 (flow, tree); 26.3 before repair with the balance against a global target
     - tree 46 min (3 threads)
     - none
     - not routed
     - not routed
     - cells 11,784 after the tree
     - 69,607
     - 77,788 after the tree
     - 57.5% after the tree
   * - One-pass flow for release 1.3: variant E (the flow of cd44f60)
     - tree step
     - as the baseline
     - not routed
     - not routed
     - -0.034 after the tree
     - +7.8 (FF) after the tree
     - 2,579 after the tree
     - 29.7 over the 13,409 registers after repair (flow, tree; the 117.0 that the report of cd44f60 printed mixed in the 17 SRAM read clock pins)
     - tree 57 min (3 threads, shared)
     - none
     - not routed
     - not routed
     - cells 11,855 after the tree
     - 69,607
     - 78,696 after the tree
     - 57.7% after the tree
   * - Release 1.3: first rebuild from an empty build (commit b344207)
     - routed and reported; the ECO round running when the session landed; views and sign-off not reached
     - -5.4 after the tree (flow)
     - -13.7 (5)
     - -48.6 (112) routed, sign-off's extraction, before the ECO
     - -0.029 at global route
     - +8.2 (FF) at global route; -20.9 (37) routed
     - 2,456 at global route and routed
     - 38.4 over the 13,409 registers after the tree (fixed report on a copy); project's measure 71.9
     - synthesis 3 min, floorplan 3, placement 13, tree 29, global route 106, detailed route 171, fill and final report 7 (twelve threads)
     - one, running when the session landed
     - none (1,130,886 um)
     - 0 router violations (964,069 um, 960,552 vias)
     - cells 11,854 at global route
     - 69,625 (Yosys's count; sign-off's count not reached)
     - 78,604 at global route
     - 57.7% at global route
   * - Layout of the CORRECTED and pin skew mends (commit 0037c29)
     - routed; the ECO round left 236 routing markers; views and sign-off not run; its floorplan fails the floorplan check by 0.1 um
     - +2.1 after the tree (flow)
     - -81.7 (12)
     - -73.7 (162) routed, the flow's extraction, before the ECO
     - -3.266 routed
     - +9.1 (FF) at global route; -4.6 (5) routed
     - 2,723 at global route and routed
     - 60.9 over the 13,409 registers routed (flow's extraction); project's measure 84.0
     - synthesis 2.5 min, floorplan 1.5, placement 7.5, tree 21, global route 63, detailed route 93, fill and final report 8, ECO extraction 3 (twelve threads)
     - one, 783 nets changed, 236 markers left
     - none after extra iterations (1,189,107 um)
     - 1 marker left by the flow's route (1,013,549 um, 977,974 vias)
     - cells 11,824 at global route
     - 68,024 (Yosys's count)
     - 77,890 at global route
     - 58.0% at global route
   * - Second layout of the mends (commit 2136739, from an empty build)
     - routed and through its ECO round with no router violation; whole sign-off failed (equiv, rtl and gatesim on a scan restitch fault; setup -15.9 ps on 2 endpoints; slew on 1 pin, capacitance on 2)
     - -20.8 (13) after the tree (flow)
     - -41.2 (8)
     - -59.5 (135) routed, the flow's extraction, before the ECO; -15.9 (2) at SS after the ECO round (sign-off)
     - -2.469 routed before the ECO; -0.016 after it (sign-off)
     - +8.9 (FF) at global route; -18.0 (44) routed before the ECO; +6.8 (FF) after it (sign-off)
     - 2,861 at global route and routed; 45 more in the ECO round
     - 65.1 over the 13,409 registers routed (flow's extraction); project's measure 94.3
     - synthesis 2 min, floorplan 1.5, placement 9, tree 22, global route 58, detailed route 94, fill and final report 9, ECO extraction 3, ECO round 68 (twelve threads); views on four threads and sign-off (22 min 50 s) side by side
     - one: 502 cells to a faster threshold, 395 nets changed and routed clean
     - none after 10 extra iterations (1,179,760 um)
     - 0 router violations after the flow's route (1,008,959 um) and after the ECO round (1,008,505 um, 976,857 vias); signoff drc passes
     - cells 11,848 at global route
     - 68,024 (Yosys's count)
     - 78,184 at global route
     - 58.1% at global route
   * - Third layout of the mends, from the tree stage (commit 7fee554)
     - routed and through its ECO round, which left 307 router markers; whole sign-off failed only on setup -20.4 ps on 17 endpoints and capacitance on 1 monitor output (equiv, rtl, gatesim, power and ir pass every item of the design); own checks 9 of 9
     - -20.8 (13) after the tree (flow)
     - -67.4 (11)
     - -79.3 (164) routed, the flow's extraction, before the ECO; -20.4 (17) at SS after the ECO round (sign-off)
     - -3.020 routed before the ECO; -0.140 after it (sign-off)
     - +9.2 (FF) at global route; -21.5 (52) routed before the ECO; +3.0 (FF) after it (sign-off)
     - 2,847 at global route and routed; 7 more in the ECO round
     - 60.0 over the 13,409 registers routed (flow's extraction); 71.0 after the ECO round (sign-off)
     - tree 19 min, global route 52, detailed route 74, fill and final report 4, ECO extraction 3, ECO round 1 h 52 (twelve threads, its routing started twice); views on four threads and sign-off (29 min) side by side
     - one: 448 cells to a faster threshold, 2 clock gate delay buffers, 5 monitor outputs with repeaters, 937 nets changed
     - none after 11 extra iterations (1,182,392 um)
     - 0 router violations after the flow's route (1,010,824 um); 307 in the ECO round's router report (1,010,809 um, 980,214 vias); signoff drc, routing and lvs pass
     - cells 11,889 after the ECO round (sign-off)
     - 68,024 (Yosys's count)
     - 78,510 after the ECO round (sign-off)
     - 58.2% after the ECO round (sign-off)
   * - Third layout of the mends, second and third ECO rounds (commits 652ea72 and 295f06f)
     - second round routed clean (the first round's 307 markers routed again): sign-off open on setup -13.4 ps (4 endpoints) and one pin 1.1 ps over the slew limit, 26 checks pass; third round: sign-off failed only on setup -3.6 ps on 2 in-flight queue words and on the electrical check's stale pending row (every electrical item passes), 26 checks pass; own checks 9 of 9 on the second round's database
     - not placed again
     - not routed again
     - -20.4 (17) before the second round; -13.4 (4) after it; -3.6 (2) after the third (sign-off)
     - -0.041 after the second round; -0.007 after the third (sign-off)
     - +3.1 (FF) after both rounds (sign-off)
     - 6 hold buffers in the second round, none in the third
     - 71.2 after the second round, 71.1 after the third (sign-off)
     - extraction 4 min and round 57 min (second, twelve threads), 4 and 50 min (third); views on four threads and sign-off on eleven side by side, about 30 min
     - two: 56 cells to a faster threshold, 46 sized up, 8 monitor outputs with repeaters, 176 nets changed and 243 marker nets routed again; 88 cells to a faster threshold, one slew net with a BUFx16f and a repeater, 3 nets changed
     - not routed globally again
     - 0 router violations after each round (1,010,882 and 1,010,937 um); signoff drc, routing and lvs pass
     - cells 11,894 and 11,895 (sign-off)
     - 68,024 (Yosys's count)
     - 78,528 and 78,530 (sign-off)
     - 58.2% (sign-off)
   * - Third layout of the mends, fourth ECO round (commit 1818d92)
     - signed off: SIGNOFF PASS, 28 checks pass (frozen, antenna, rebuilt, levels, faults, record not applicable); own checks 9 of 9
     - not placed again
     - not routed again
     - -3.6 (2) before the round; +9.8 after it (sign-off)
     - 0 (sign-off)
     - +3.1 (FF, sign-off)
     - none added
     - 71.1 (sign-off)
     - extraction 4 min, round 54 min with its report and GDS (twelve threads, routing 42 min); sign-off 28 min on eleven cores beside the views on four
     - one: 12 cells to a faster threshold and 12 a size up in the threshold passes, 3 BUFx12f repeaters on 2 long wires, 26 nets changed
     - not routed globally again
     - 0 router violations (1,010,890 um, 981,016 vias); signoff drc, routing and lvs pass
     - cells 11,896 (sign-off)
     - 68,024 (Yosys's count)
     - 78,533 (sign-off)
     - 58.2% (sign-off)
