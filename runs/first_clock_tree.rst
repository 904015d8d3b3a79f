First clock tree
================

This run took the placed database of the working tree's RTL (``ENTRIES`` 64, 81,393 synthesized cells) through
the resizer, legalization and ``make cts`` in a work folder of its own, on six pinned cores. Timing is at SS with
OCV and clock uncertainty, hold also at FF, with placement parasitics and clock wires estimated on M5. SRAM
arcs come from the kit's typical-only views, so every figure through an SRAM is an estimate.

Legalization
------------

The first legalization did not end. After ten minutes the detailed placer was still in its diamond search::

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   #0 dpl::Opendp::diamondSearch(...)

The detailed placer treats every hard placement blockage as full, including the SRAM channel reserves,
which only cap global placement at half density. It was pushing every cell out of the channels, where the
hold buffers of the SRAM inputs are meant to go. ``flow/pre_detail_place.tcl`` now makes the reserves soft
before legalization, which then took one minute with a largest move of 20 um.

The resizer also left ``scan_en`` driving 15,541 pins straight from its port, since neither port buffering
nor repair touches an input under case analysis. ``flow/pre_resize.tcl`` buffers the port and lifts the case
analysis for that session, and repair_design built a tree of 223 buffers.

Tree
----

The tree is built from BUFx12 only. Two faults of the stock tree showed in the first run. Trial trees on the
placement of the previous RTL settled the clustering:

.. list-table::
   :header-rows: 1

   * - tree at SS, before repair
     - insertion mean (ps)
     - skew (ps)
     - worst clock pin slew (ps)
   * - default clustering
     - 437
     - 115
     - 131
   * - clusters of 10 within 30 um
     - 445
     - 100
     - 130
   * - clusters of 10, leaf buffers moved to their registers
     - 446
     - 103
     - 76

The 130 ps came from leaf buffers left at their branch point up to 100 um from the registers they drive.
Moving each such buffer to the centre of its registers cures that. After repair a second cause showed: the
tree builder hangs a few registers straight on branch nets beside a dummy load of 7 to 11 fF (144 ps,
arriving 90 ps early). The tree step now moves those 11 registers to the nearest leaf below their branch.

``clk_reg`` arrived 215 ps before ``clk_core``, since its tree serves 76 registers. With the generated clock
defined at its own port, every path between the domains carried that difference as skew. Eleven BUFx2 at its
root bring the means within 3 ps at SS. The SRAM clocks are fed from the ungated register tree through one
BUFx12 each, from the tap whose arrival puts them about 40 ps before the registers' mean.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup at SS after repair
     - -0.3 ps, 1 endpoint
     - -16.5 ps, 1 endpoint (a clock gate enable)
   * - hold at FF and SS after repair
     - 8.5 and 13.5 ps
     - 7.1 and 13.5 ps
   * - hold endpoints before repair, hold buffers
     - 7,379, 12,232
     - 7,281, 11,762
   * - cells (taps and macros apart), utilization
     - 98,962, 58.7%
     - 98,487, 58.6%
   * - ``clk_core`` insertion at SS and FF
     - 438 and 257 ps
     - 436 and 256 ps
   * - ``clk_core`` skew at SS and FF
     - 148 and 85 ps
     - 124 and 74 ps
   * - worst register clock pin slew, ``clk_core``
     - 144 ps
     - 54 ps
   * - worst register clock pin slew, ``clk_reg``
     - 54 ps
     - 114 ps
   * - SRAM clock pins from the registers' mean, SS
     - -64 to -6 ps
     - -48 to -3 ps
   * - port registers farthest from their clock's mean, SS and FF
     - 58.5 and 45.4 ps
     - 37.6 and 25.6 ps

The hold endpoints before repair were mostly scan hops (QN to SI) across branches of the tree, the west
port registers against a ``set_input_delay -min`` of 0, and the data SRAM inputs. Hold at SS is as hard as
at FF, because 5% OCV on a 436 ps insertion leaves about 40 ps of pessimism past the common path.

Not settled here
----------------

- The slew figures are over the loaded corners (SS and FF). The limit of 60 ps applies at TT, which only
  the final report measures.
- The farthest port register at SS is the ``clk_reg`` reset synchronizer, 37.6 ps from its clock's mean,
  within 5% of the period but not within 30 ps. The 114 ps clock pin slew on ``clk_reg`` is still open.
