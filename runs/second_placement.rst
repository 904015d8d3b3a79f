Second placement
================

This run is ``make ci-flow`` again on the RTL of the working tree after its next changes, with the flow of the
first placement and the constraints that the early sign-off accepted. As before, the run stops after
timing-driven global placement, with no timing repair and with ideal clocks, and SRAM timing rests on
typical-only views.

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - second placement
   * - synthesized cells
     - 75,424
     - 80,682, of which 16,122 buffers, inverters and ties
   * - flops
     - 14,871
     - 15,392
   * - die
     - 226.584 x 189.810 um
     - 230.310 x 192.780 um (aspect 1.19)
   * - utilization at floorplan start, after global placement
     - 54.00%, 55.3%
     - 54.00%, 54.8%
   * - Vt mix after global placement (LVT, RVT, SLVT)
     - 32.3%, 60.0%, 7.8%
     - 29.9%, 57.6%, 12.4%
   * - scan chains on ``clk_core``, on ``clk_reg``
     - 19 of 778 or 779, 1 of 74
     - 19 of 806, 1 of 74
   * - worst setup slack at SS
     - -126.8 ps
     - -60.4 ps
   * - total negative slack at SS
     - -142.8 ns, 2,150 endpoints
     - -6.2 ns, 351 endpoints
   * - hold at FF (ideal clocks)
     - -11.5 ps
     - -11.2 ps
   * - ``make ci-flow``
     - passes
     - passes, in 15 minutes from synthesis

The ``mem_evict_ready`` paths no longer fail, and the A0 to entry table paths improved from -126.8 ps to
-53.5 ps. What is left:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ps)
   * - east output register (``u_drain.eng_data``)
     - ``eng_data`` ports
     - 13
     - -60.4
   * - A0 address (``u_ingress.a0_addr``)
     - A2 row register and entry table (``u_data``, ``u_cam``)
     - 334
     - -53.5
   * - core reset synchronizer
     - ports ``eng_valid``, ``mac_ready``, ``cmd_ready``
     - 3
     - -15.9

The worst path is a wire, not logic::

   Startpoint: u_drain.eng_data[219]$_DFF_P_
     2   31.7  403.0  213.5  213.5 ^ u_drain.eng_data[219]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1   19.6   91.5   98.9  312.4 ^ place22462/Y (BUFx3_ASAP7_75t_L)
     1    5.6   30.0   40.2  415.5 v output1109/Y (BUFx2_ASAP7_75t_L)
                              355.8   data required time
                              -60.4   slack (VIOLATED)

An SDFHx1 drives 31.7 fF toward the east edge, where the port keeps 35% of the period. Timing repair will
size or buffer it, and the east register should sit along the east edge as the floorplan intends. The
A0 paths are the same match and allocation paths as in the first placement, now within the -56 ps that
this stage allows. The placed worst slack is 4.4 ps short of that goal, on the east outputs alone.
