Constraints bring-up
====================

The sign-off tool's early run reads both modes' SDC on a netlist or a placed database and judges the
constraints against the specification's limits. It ran four times, first on the synthesized netlist and
then on the database of the first placement::

   signoff run signoff/brunnera_sb.toml --early <netlist or placed database> --out build/signoff_early_flow

Shift mode first gave the functional ports the same budgets as ``func``, scaled to the 10 ns period, and
bounded the asynchronous inputs by the period of the mode::

   fail input_delay/shift: cmd_key[0], cmd_key[1], cmd_key[2] and 181 more: no [[timing.port]] gives input_ns
   fail limits/shift: set_max_delay: 10 (at most 1.111)

The limits give those ports a budget in ``func`` only, and bound every asynchronous input to 1.111 ns in
every mode. The bound is now a fixed 1111 ps, and shift mode sets no delay on the functional ports. The next
run then found them unconstrained::

   fail input_delay/shift: 906 inputs have no set_input_delay: cmd_key[0], ...
   fail output_delay/shift: 950 outputs have no set_output_delay: cmd_status[0], ...

While the chains shift, those ports carry nothing that is captured or used, so shift mode now bounds their
paths like an asynchronous input (``set_max_delay 1111`` with ``set_false_path -hold``).

Once the chains were stitched, the scan ports drove flops, and their delays had no budget to be judged by::

   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 16 more: no [[timing.port]] gives input_ns

The chains belong to the implementation, so the scan ports' budget (half the period of the chain's clock,
``-min`` 0) now stands in the sign-off configuration rather than in the locked limits.

.. list-table::
   :header-rows: 1

   * - run
     - input
     - sdc
     - constrained
     - exceptions
   * - 1
     - synthesized netlist
     - fail (shift budgets, 10 ns bound)
     - pass
     - pass
   * - 2
     - synthesized netlist
     - pass
     - fail (906 inputs, 950 outputs in shift)
     - pass
   * - 3
     - placed database
     - fail (scan port budgets)
     - pass
     - pass
   * - 4
     - placed database
     - pass
     - pass
     - pass

The last run ends in ``SIGNOFF PARTIAL`` with lock, placement (taps), exceptions, sdc and constrained passed.
It notes that ``pwr_droop_alarm``, ``rst_core_n`` and ``rst_reg_n`` are timed by ``set_max_delay`` alone. It
took 9 minutes, most of it in the exceptions check.

OpenSTA warns that the monitor's output pins are not valid start points (STA-1554), yet it times the
``set_max_delay`` paths from them, and ``check_setup`` still lists the two synchronizer inputs as
unconstrained. The flow's placement check therefore accepts that warning on the monitor's pins and passes an
endpoint that ``check_setup`` lists only when a path delay bounds it.
