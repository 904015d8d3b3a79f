Closure bundle to global route
==============================

This run took the first bundle of closure fixes from synthesis to global routing in the working folder, on
eight pinned threads, to judge them before the release run (commit 639ae83 for the flow, with the grid of
the first full pass). It was stopped during the repair on global-route parasitics, once the release run had
reached the same step with the new grid. Timing is at SS with OCV and uncertainty, hold at FF.

What changed
------------

- Port registers on the row site nearest their pins before global placement (1,695 registers, farthest
  27.9 um from its pin), and the ``clk_reg`` reset synchronizer with the register port.
- Scan chains cut again after the tree from whole clock leaves, scan port buffers, and the kit's HB1 and
  HB2 delay cells freed for hold repair after the tree.
- Global-route layer reserve graded from 0.45 on M2 to 0.10 on M6 and M7, in place of 0.25 on every
  layer, and repair on global-route parasitics again.
- A half-density strip along the west pin edge of the westmost tag ways.

Scan hops and hold buffers
--------------------------

Before the restitch 4,977 of 13,461 hops stayed inside one clock leaf, and after it 12,082::

   Scan hops inside one clock leaf before restitching: 4977 of 13461
   Scan hops inside one clock leaf after restitching: 12082 of 13461, 4 buffers left driving nothing removed
   Scan port buffers added: 34

Hold repair after the tree found 2,816 endpoints and left 4,893 hold cells (4,885 HB2xp67). By
the load of each: 1,903 feed logic, 767 a flop's D, 453 a data SRAM input, 1,325 another hold cell, and
only 415 a scan input, against 6,914 of 10,867 in the first full pass. The rest comes from the skew of the
tree, which this run did not change (141.5 ps at SS).

Global routing
--------------

The graded reserve routed without overflow after 12 extra iterations (the first full pass needed 25), in
5.5 minutes. M7 carried 5.3% of its capacity and M2 to M4 43% to 48%::

   M2              558359        261284           46.79%             0 /  0 /  0
   M6              854421        301445           35.28%             0 /  0 /  0
   M7             1003740         52766            5.26%             0 /  0 /  0
   Total          5113817       1698922           33.22%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1142848 um

With global-route parasitics, setup read -160.5 ps over 1,032 endpoints before repair, against -606 ps over
2,156 in the first full pass. Repair of slew and capacitance found 53 and 3 violations and took 52 minutes,
most of it while the release run shared the same cores. Setup repair then reached -53.9 ps after 321
iterations, where the worst endpoints were SRAM inputs behind their hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass
     - this run
   * - setup after the tree's repair (SS)
     - -22.0 ps
     - -0.2 ps
   * - hold cells after the tree
     - 10,867
     - 4,893
   * - of them on scan inputs
     - 6,914
     - 415
   * - ``clk_core`` skew at SS
     - 125.2 ps
     - 141.5 ps
   * - port register farthest from its clock's mean (SS)
     - 78.7 ps
     - 60.7 ps
   * - global-route extra iterations, overflow
     - 25, 0
     - 12, 0
   * - setup with global-route parasitics before repair
     - -606 ps, 2,156 endpoints
     - -160.5 ps, 1,032 endpoints

Not done in this run: detailed routing, extraction and sign-off. The tree's skew stays open, and the
release run records the routed figures.
