Release 1.2: ECO rounds four and five
=====================================

Release 1.1 ended with setup, hold and every clock check passing at every corner in both modes, and one open
class: slew over the 320 ps limit on 12 pins at SS and 60 at FF (worst 343.2 ps), scan enable pins of one
leaf of the scan enable tree. This release adds two ECO rounds on top of release 1.1's databases.

Both runs below used the release clone of 1.0 and 1.1 (``/var/cache`` folder): the clone moved forward to
the commit named, every stage through the third ECO round kept its stamp (their inputs' content did not
change), and ``make signoff SIGNOFF_ARGS=--record`` ran the new round, the views, the whole sign-off and the
seven own checks on twelve pinned cores (``FLOW_CPUS=0-11 FLOW_THREADS=12 SIGNOFF_CPUS=0-11
SIGNOFF_THREADS=12``), each with a new empty home. The databases through the third round are therefore those
of release 1.1, bit for bit.

Timing is at SS with OCV and uncertainty, hold at FF, both modes. Every figure through an SRAM rests on the
kit's typical-only views and is an estimate.

Diagnosis of the third round's database
---------------------------------------

Read in an OpenROAD session on sign-off's parasitics of the third round's database (the worst pin of each
net over the two corners, the same pins and figures as sign-off's): 60 pins over 320 ps, 293 over 300, 463
over 288 and 1,890 over 250. The nets over 288 ps are 32: 29 leaves of the scan enable tree (64 to 108 loads
each, driven by the placement step's ``wire*`` and ``load_slew*`` buffers) and a few functional nets, among
them ``_017840_``, a NOR2x2 with 7 loads and 35.7 fF of wire whose own output sees 316.9 ps and whose far
pin 319.7 ps.

The same nets on the second round's database, with sign-off's parasitics of it: ``_017840_`` 317.4 ps,
``net17400`` 317.7 ps, but the worst leaf of the third round, ``net18576``, 255.8 ps against 343.2 ps after
the third round's reroute. Nets that no round changes move by a few picoseconds from one reroute to the
next; leaves of the scan enable tree can move by tens.

Fourth round (commit 678b0f8)
-----------------------------

The second round's script on sign-off's parasitics of the third round's database, as variant ``eco4``, with
the constraints of ``constraints/eco_slew_margin.sdc``: the functional ones with the slew limit set to 288 ps,
10% under the library's, so that the nets between 288 and 320 ps are mended too before the reroute. Judged
before routing (a repair-only run on a copy, then in the run itself, with the same figures)::

   ECO round 2, before: setup slow 0.2 ps, fast 186.6 ps; hold slow 20.5 ps, fast 9.2 ps
   ECO round 2: slew round 1: 468 pins over the limit on 32 nets
   ECO round 2: slew round 1 leaves 3 nets: _017840_ (driven by NOR2x2_ASAP7_75t_R, no stronger cell); net22479 (driven by HB2xp67_ASAP7_75t_R, no stronger cell); mem_fill_data[76] (port net with one part)
   ECO round 2: slew round 4: 11 pins over the limit on 3 nets
   ECO round 2: 29 nets mended for slew: net18576: 92 loads, 6 new BUFx16f_ASAP7_75t_R ...
   [INFO RSZ-0032] Inserted 3 hold buffers.
   ECO round 2, after repair, with the changed nets estimated from placement: setup slow 10.7 ps, fast 186.6 ps; hold slow 20.5 ps, fast 10.0 ps

125 cells were new or resized and 175 nets changed; every signal net (78,284) lost its wires and 1,945 clock
nets kept theirs. Detailed routing took 76 minutes on twelve threads (peak 19.4 GB) and ended clean.

Whole sign-off on the fourth round's database (``--record``)::

   SIGNOFF OPEN brunnera_sb (not signed off): 27 passed; open: electrical
   fail slew/func/FF: 21 pins over; worst u_inflight.g_slot[16].version[20]$_DFF_P_/SE 0.333 ns (at most 0.32)
   slew/func/SS: 0 pins over; worst place15160/A 0.3164 ns
   slew/func/TT: 0 pins over; worst u_inflight.g_slot[16].version[20]$_DFF_P_/SE 0.3163 ns

SS and TT passed; 21 scan enable pins at FF did not. Their net, ``net18606`` (77 loads, a BUFx24), had
259.8 ps at its worst pin on the third round's database and was not among the nets over 288 ps; after the
reroute it read 333.0 ps with the same wire capacitance (10.7 and 11.0 fF) and a faster driver (72.4 and
59.3 ps at its output): the new route's resistance, not its length, took it over. A full reroute of every
signal net therefore cannot be judged before routing on nets that it does not change, whatever the margin.
The seven own checks passed.

Fifth round: the electrical round (commit adbe56d)
--------------------------------------------------

A round of its own (``flow/eco_electrical.tcl``, variant ``eco5``) on sign-off's parasitics of the fourth
round's database, with the same 288 ps constraints. It takes the procedures of the first and later rounds
and differs from a later round in two rules: a net whose driver is the strongest of its kind and whose own
output is slow takes a faster threshold of the same cell, or failing that a BUFx16f at the driver's output;
and only the nets whose pins changed or moved lose their wires, so every other net keeps the slew that
sign-off read. Judged before routing (a repair-only run on a copy, then in the run itself)::

   ECO electrical round, before: setup slow 2.3 ps, fast 186.3 ps; hold slow 19.9 ps, fast 9.3 ps
   ECO electrical round: slew round 1: 147 pins over the limit on 11 nets
   ECO electrical round: slew round 2: 0 pins over the limit on 0 nets
   ECO electrical round: 11 nets mended for slew: net18606: 77 loads, 4 new BUFx16f_ASAP7_75t_R ...; _017840_: NOR2x2_ASAP7_75t_R to NOR2x2_ASAP7_75t_L; ...; net22479: HB2xp67_ASAP7_75t_R keeps 1 loads through a new BUFx16f_ASAP7_75t_R at its output; ...
   ECO electrical round, after repair, with the changed nets estimated from placement: setup slow 10.4 ps, fast 186.3 ps; hold slow 19.9 ps, fast 10.1 ps
   ECO electrical round: 50 new or resized cells to legalize
   ECO electrical round: 91 nets changed and are routed again; every other net keeps its wires

8 cells were sized up for setup and one hold cell was added. Detailed routing worked on the 91 changed nets
and the markers around them, took 36 minutes on twelve threads (peak 19.4 GB) and ended clean in its third
iteration, with no pin without access (DRT-1231)::

   Number of violations = 495, 17, 6, 0

Whole sign-off on the fifth round's database (``--record``)::

   SIGNOFF FAIL brunnera_sb (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail pending/*: nothing fails under the pending row brunnera_sb:electrical: remove the row
   slew/func/SS: 0 pins over; worst u_cam.g_entry[7].u_gate.u_icg/ENA 0.2917 ns (at most 0.32)
   slew/func/TT: 0 pins over; worst place16962/A 0.2756 ns (at most 0.32)
   slew/func/FF: 0 pins over; worst wire18585/A 0.2863 ns (at most 0.32)

Every item of every check passed; ``electrical`` failed only on its pending row, which commit 6e0abf0 removes
with ``signoff/pending``, the last row, together with the renewed ``runs/signoff.csv``. The seven own checks
passed on the fifth round's database.

Release run (commit 6e0abf0)
----------------------------

The release clone moved to 6e0abf0 (every stage through the fifth round and the views kept its stamp) and ran
``make signoff SIGNOFF_ARGS=--release`` on the same twelve pinned cores, with a new empty home::

   PASS  electrical   13 of 13 items passed, 213 s
   PASS  slack        42 of 42 items passed, 220 s
   PASS  clocks       16 of 16 items passed, 1196 s
   PASS  record       17 of 17 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PASS brunnera_sb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks on build/flow/results/asap7/brunnera_sb/eco5/6_final.odb: 7 passed, 0 failed

This is the block's sign-off. The databases it judged were built step by step across sessions in one build
folder, each stage redone only where its inputs' content changed; a rebuild of the whole flow from an empty
``build/`` at 6e0abf0 was not run (at twelve threads it would take about eight hours, most of it the five ECO
rounds' detailed routing). The routed picture and the drop maps in ``runs/`` were drawn from this run's
database and static analysis (``make route-image``, ``make drop-map``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.1 (third round)
     - fourth round
     - fifth round (release 1.2)
   * - setup at SS, TT, FF (func); SS in shift
     - +0.2, +121.4, +181.6; +149.6 ps
     - +2.3, +121.3, +181.3; +176.6 ps
     - +7.7, +121.4, +181.6; +176.7 ps
   * - hold at SS, TT, FF
     - +28.3, +16.8, +9.2 ps
     - +28.0, +16.6, +9.3 ps
     - +28.0, +16.6, +9.6 ps
   * - slew pins over the limit, SS / TT / FF (worst pin)
     - 12 / 12 / 60 (343.2 ps)
     - 0 / 0 / 21 (333.0 ps)
     - 0 / 0 / 0 (291.7 ps)
   * - port registers from the clk_core mean at SS (limit 55.6 ps)
     - 47.5 ps
     - 47.7 ps
     - 47.9 ps
   * - clk_core skew at SS; clock pin slew at TT
     - 131.9 ps; 48.3 ps
     - 132.4 ps; 48.2 ps
     - 132.7 ps; 48.1 ps
   * - placed cells; hold cells (by name)
     - 78,560; 3,826
     - 78,676; 3,829
     - 78,720; 3,830
   * - signal wire; vias
     - 943,943 um; 918,425
     - 944,548 um; 919,349
     - 944,673 um; 919,689
   * - IR drop VDD; DRC; power
     - 1.62%; 0; 118.8 mW
     - 1.62%; 0; 118.8 mW
     - 1.62%; 0; 118.8 mW

Hold cells with the larger delay cells (judged at global route)
---------------------------------------------------------------

By the names of their final loads, the third round's 3,826 hold cells sit ahead of 1,528 register data
pins, 1,143 SRAM inputs (1,126 of them ``wdata_in`` of the two-port SRAMs, which need 50 ps of hold at every
corner) and 655 scan inputs; the rest feed logic. They are HB2xp67 almost all (3,679), the largest of the
two delay cells that the flow frees for hold repair (HB1xp67, HB2xp67). On a copy of the release build from
placement on (``make grt`` on three threads, cores 12 to 14), the tree and global-route stages ran with
HB3xp67 and HB4xp67 freed as well:

.. list-table::
   :header-rows: 1

   * - figure
     - release run (HB1, HB2; twelve threads)
     - HB1 to HB4 (three threads)
   * - hold cells after the tree
     - 3,484
     - 2,344
   * - hold at FF after the tree
     - +7.3 ps (RSZ-0064: not all within margin)
     - +10.0 ps
   * - setup at SS after the tree
     - -16.7 ps (13 endpoints)
     - -16.7 ps (8 endpoints)
   * - hold cells after global route
     - 3,610
     - 2,448
   * - hold at FF after global route
     - +0.8 ps
     - +7.5 ps
   * - setup at SS after global route
     - -3.1 ps (6 endpoints)
     - -13.4 ps (7 endpoints)

A third fewer hold cells, with better hold, at both stages. The setup difference at global route lies
within what the thread and core count alone has moved before (record of release 1.1, CI placement figure),
and was not separated from it. ``HOLD_CELLS`` is set in the flow's configuration, which every stage reads, so
taking the larger cells means a full run from synthesis's stamp on; it was not taken in this release.

Hand-off views
--------------

``make views`` rebuilt the hand-off files from the fifth round's database in the run of record (files under
``build/flow/views`` of the release clone):

.. list-table::
   :header-rows: 1

   * - file
     - bytes
   * - ``brunnera_sb.gds`` (SRAMs and monitor as empty cells)
     - 122,885,906
   * - ``brunnera_sb.lef``
     - 307,278
   * - ``brunnera_sb.v``, ``brunnera_sb_supply.v``
     - 10,054,262 and 12,416,444
   * - ``brunnera_sb_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 1,622,857, 1,620,185 and 1,619,028
   * - ``brunnera_sb_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - 152,714,612 each (one rule set)
   * - ``brunnera_sb_func.sdc``, ``brunnera_sb_shift.sdc``
     - 831,705 and 357,769
   * - ``thermal_droop_monitor.lef``, ``.v``, ``_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 5,696, 1,745, 2,096, 2,090 and 2,088

Each Liberty view and each integration report comes from a session with its corner alone (``flow/views.tcl``),
as before. The integration report summaries of the six modes and corners are in
``runs/release_1_2_reports.txt`` (``make report-excerpt``).

Not done
--------

- The OpenSTA check of the Liberty model against the block's SDC (record of release 1.0) was not repeated on
  these views; it is still a procedure of that record, not a committed check.
- The ``clk_core`` skew aim of 60 ps (132.7 ps) and the hold cell aim of about 3,000 (3,830) are not met.
  Both need a run from the tree stage on, which this release did not make: the larger hold delay cells above,
  and a tree that balances the gated branches more closely.
- The scan enable tree is still built at placement without a fanout bound. Its leaves of 64 to 108 loads came
  near the slew limit after each full reroute, and only the ones over 288 ps were split; the tree by place at
  placement stays for the next full run.
- The electrical round ran once. Its rule for a slow strongest driver used a faster threshold on the one net
  that needed it (``_017840_``, NOR2x2 from RVT to LVT) and a buffer at the output of one hold cell
  (``net22479``); the rule has no other test.
