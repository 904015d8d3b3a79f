Clock tree at 48 entries
========================

This run took the placement of the 48-entry RTL (commit d9313d8, the one before the version rule) through the
resizer, legalization and ``make cts`` on eight pinned cores, with the wide-leaf split of the clock-tree hook.
Timing is at SS with OCV and clock uncertainty, hold also at FF, with placement parasitics and clock wires
estimated on M5. SRAM arcs come from the kit's typical-only views, so every figure through an SRAM is an
estimate. The run then started global routing, which was stopped after ten extra iterations once the
release run of the next commit had been placed.

Tree
----

The hook moved 241 leaf buffers to the centre of their registers and split two leaves wider than 80 um. The
``clk_reg`` root needed 12 delay buffers to come within 2.3 ps of ``clk_core`` at SS::

   Leaf buffers moved to their registers: 241, copies for split leaves: 2
   clk_reg arrives 236.8 ps before clk_core at the slow corner
   clk_reg after 12 delay buffers: 2.3 ps from clk_core at the slow corner

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``clk_core`` insertion mean, skew
     - 453.9 ps, 127.4 ps
     - 266.2 ps, 80.2 ps
   * - ``clk_reg`` insertion mean, skew
     - 457.4 ps, 86.4 ps
     - 262.0 ps, 69.5 ps
   * - worst register clock pin slew (over both loaded corners)
     - 63.4 ps
     - 63.4 ps
   * - SRAM clock pins from the registers' mean
     - -64.1 to 8.2 ps
     - -36.7 to 20.1 ps
   * - port register farthest from its clock's mean
     - -46.1 ps
     - 32.3 ps

The clock slew limit of 60 ps applies at TT, which only the routed report measures. The port registers stay
within 5% of the period (55.5 ps) at both corners.

Repair
------

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - setup at SS
     - 61 endpoints
     - -17.7 ps, 1 endpoint
   * - hold at FF and SS
     - 7,211 endpoints
     - 8.6 and 15.4 ps
   * - cells (taps and macros apart)
     - 74,742
     - 88,327, of which 13,578 hold buffers and 2,337 clock tree cells
   * - utilization
     - not reported
     - 59.0%
   * - threshold flavours
     - not reported
     - LVT 26.3%, RVT 64.2%, SLVT 9.5%

Hold repair took 16 of the step's 22 minutes. Sorted by pin and launching clock, the hold endpoints of the
tree before repair (``4_1_cts_tree.odb``) are these: within 10 ps of the margin at FF, 2,257 are scan inputs
fed from other flops, 429 are functional flop inputs, and about 600 are SRAM write data, mask and address
pins. The rest, about one per port bit, are port registers of ``wb_``, ``mac_``, ``cmd_`` and ``reg_``
against their input delay of 0% of the period. Scan hops that cross leaves of the tree take most of the
buffers: consecutive flops of a chain that sit on different leaves see the leaf-to-leaf skew plus the OCV of
the uncommon path.

Not settled here
----------------

- Reordering each chain by clock leaf after the tree would remove most scan hops across leaves. It is not
  built; the chains stay in placement order.
- Global routing was stopped at its tenth extra iteration, so this run has no routed figures.
