First global routes
===================

Both runs took the tree of the first clock tree record to ``make grt``, with signals on M2 to M7, a layer
adjustment of 0.25 and the clock nets on their non-default rule (double width and spacing on M5 and M6).
Neither reached timing figures, and neither went on to detailed routing.

Clock nets held to M5 and M6
----------------------------

In the first run the clock nets were also held to M5 and M6 by ``set_routing_layers -clock``. Global
routing needed its extra iterations, and after fifteen of them 2,347 gcells still overflowed. The congestion
report put single clock nets at the top::

   srcs: net:clknet_0_u_inflight.g_slot\[16\].line_clk
   comment: capacity:18 usage:200 overflow:182
   srcs: net:clknet_5_15__leaf_clk_core_regs
   comment: capacity:17 usage:200 overflow:183

Each leaf net reaches its register pins on M1 and M2, and with only M5 and M6 open to it the router stacks
its wires at the pins' gcells. The run was stopped. The clock nets now route on M4 to M7, as the platform
sets them, and their rule still widens and spaces them on M5 and M6.

Repair on global routes
-----------------------

The second run routed without overflow, after 30 extra iterations in 22 minutes:

.. list-table::
   :header-rows: 1

   * - layer
     - usage
   * - M2, M3, M4
     - 47.5%, 52.3%, 43.6%
   * - M5, M6, M7
     - 32.1%, 31.9%, 8.7%
   * - total, overflow
     - 37.2%, 0
   * - wire length
     - 1,376,508 um

The flow's repair then began with repair_design over all 100,796 nets and had looked at 3,000 of them
after 20 minutes, having inserted 19 buffers. Each repeater is routed again at once, and the router then
searches the congested nets near it::

   grt::FastRouteCore::findNetsNearPosition(...)
   grt::GlobalRouter::updateDirtyRoutes(bool)
   est::EstimateParasitics::ensureWireParasitic(...)
   rsz::RepairDesign::makeRepeater(...)

At that pace the step would have taken about eleven hours, so it was stopped. Slew and capacitance are
repaired after the tree with placement parasitics. The global-route step now skips the flow's repair and
runs only repair_timing for setup and hold at both corners, inside one incremental routing session
(``flow/post_global_route.tcl``).
