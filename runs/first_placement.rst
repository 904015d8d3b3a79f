First placement
===============

This run is ``make ci-flow`` and ``make place-image`` on the RTL of the design's file list as it stood in the
working tree, before its first commit. The flow stopped after timing-driven global placement, with scan
flops and stitched chains, the RTL's clock gates, OCV derates and clock uncertainty, and before any timing
repair. Timing is at the slow corner with estimated wires and ideal clocks, and every SRAM arc comes from the
kit's typical-only fakeram views, so the figures are estimates.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - run
   * - synthesized cells
     - 48,000
     - 75,424, of which 15,759 buffers, inverters and ties
   * - flops
     - 13,500
     - 14,871 (14,867 scan flops and the 4 reset synchronizer flops)
   * - clock gates
     -
     - 153 ``sb_clock_gate`` instances
   * - cell area with scan
     - 9,500 um2
     - 11,344 um2
   * - die
     - 216 x 180 um
     - 226.584 x 189.810 um (aspect 1.19), core 222.264 x 185.490 um
   * - utilization at floorplan start
     - 54%
     - 54.00%
   * - cells after global placement
     -
     - 79,542 and 6,679 taps, 55.3% utilization
   * - Vt mix after global placement
     - SLVT at most 35%
     - LVT 32.3%, RVT 60.0%, SLVT 7.8%
   * - scan chains
     - 20, at most 1,000 flops
     - 19 of 778 or 779 flops on ``clk_core``, 1 of 74 flops on ``clk_reg``
   * - worst setup slack at SS
     - -56 ps at this stage
     - -126.8 ps
   * - total negative slack at SS
     -
     - -142.8 ns over 2,150 endpoints
   * - placement density overflow
     -
     - 0.099, weighted congestion 1.057

The run took 2.5 minutes in synthesis, 1.9 in the floorplan, 7.4 in global placement and 2 for the timing
report and the placement checks. Hold at FF reads -11.5 ps, which means little before the clock tree.

Worst paths
-----------

The failing endpoints fall into four groups.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ps)
   * - A0 address and key (``u_ingress.a0_*``)
     - entry table, allocation, A2 write registers (``u_cam``, ``u_data``)
     - 962
     - -126.8
   * - port ``mem_evict_ready``
     - evict queue and fill buffers (``u_miss``)
     - 1,173
     - -113.2
   * - core reset synchronizer (``u_rst_core.release_done``)
     - ports ``mac_ready`` and ``eng_valid``
     - 2
     - -64.9
   * - write-back queue head (``u_inflight.queue_head``)
     - integrity way inputs
     - 10
     - -41.9

The worst path, from the timing report::

   Startpoint: u_ingress.a0_addr[6]$_DFF_P_
   Endpoint: u_cam.alloc_choice[14]$_SDFFE_PN0P_
      64.3   64.3 ^ u_ingress.a0_addr[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      42.9  348.0 v place20709/Y (BUFx10_ASAP7_75t_L)
      73.6  623.4 ^ _096830_/Y (AND5x1_ASAP7_75t_R)
      20.9  868.9 ^ _097039_/Y (NAND2x1_ASAP7_75t_R)
      47.7 1102.0 ^ place17452/Y (BUFx10_ASAP7_75t_L)
            1175.8   data arrival time
            1049.1   data required time
            -126.8   slack (VIOLATED)

The A0 address reaches the first compare gate only after 348 ps, because one flop at the west edge drives all
64 entries across the middle of the die through four buffers. The compare and the hit reduction end near
870 ps, and the choice of the next free entry then takes 300 ps more. The design review of the plan
budgeted about 0.73 ns for the match alone. The critical-path picture
(``3_place_worst_path.png`` beside the timing report) shows the address net fanning out from the west edge.

For the RTL:

- Drive the entry table from several copies of the A0 address and key, each for a group of entries, and let
  the next free entry be chosen without waiting for the hit of the same cycle (for example by keeping two
  free entries in hand).
- Take ``mem_evict_ready`` into a flop before it steers the evict queue, or put a skid register at the port.
  The port leaves 60% of the period inside, and the ready now reaches 1,173 flops.
- Gate ``mac_ready`` and ``eng_valid`` with a copy of the core reset kept near the east edge. The east budget
  leaves 35% of the period, and the synchronizer output also feeds every core flop.

The write-back path into the integrity ways and three ``eng_data`` outputs (at most -6.5 ps) are left to
timing repair and to the placement of the east register.

Placement checks
----------------

The first ``make ci-flow`` failed on supply pins::

   FAIL supply pin place22331/VDD is not connected
   [ERROR PSM-0069] Check connectivity failed on VDD.
   [ERROR FLW-0751] 19532 placement checks failed in mode func

The port and repair buffers that global placement inserts had no supply connection, and ``check_power_grid``
counted every cell that was not yet on a row. The placement hook now runs ``global_connect`` after stitching,
and the grid is checked with ``-floorplanning`` until the cells are legalized.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - supply pins
     - 19,530 open, on placement buffers
     - all connected
   * - grid connectivity
     - PSM-0069 on VDD and VSS
     - passes
   * - ``make ci-flow``
     - fails
     - passes, both modes and all floorplan and scan targets

Not checked
-----------

- No timing repair, clock tree or routing yet. The 3 um keep-out is held by rows and blockages, since 62
  globally placed cells still overlap the monitor's halo before legalization.
- ``scan_en`` drives its 15,020 SE pins without buffers, and the report lists them as slew violations. Port
  buffering skips inputs under case analysis, and the repair inside timing-driven placement left the net too. The droop alarm pin drives 27.4 fF against its 23.04 fF limit.
  Both wait for the repair step.
- The RTL was still changing, so these figures will move with its next version.
