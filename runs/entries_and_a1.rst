Entry count and the A1 path
===========================

The first synthesis at the planned 64 entries gave 77,865 cells, and the
second 80,682, against the plan's 48,000. The entry table with its age matrix
alone mapped to about 46,000 cells at 64 entries and 30,800 at 48. The
specification allows 48 to 64 entries, set to the count whose synthesized
size comes nearest 48,000, so ``ENTRIES`` is set to 48. Even there the block
is about 69,000 cells; the excess over the plan is in the entry table (the
command compare on every entry, the predecessor links and the 48:1 pick
multiplexer) and in the back end (30,000 cells against 24,500 planned).

.. list-table::
   :header-rows: 1

   * - entries
     - entry table (cells)
     - whole design (cells)
   * - 64
     - 46,329
     - 81,304
   * - 48
     - 30,836
     - 68,575

The first placement missed 1.111 ns by 126.8 ps on the A1 match::

   Startpoint: u_ingress.a0_addr[6]$_DFF_P_
   Endpoint: u_cam.alloc_choice[14]$_SDFFE_PN0P_
   ...
     30   37.7   46.2   42.9  348.0 v place20709/Y (BUFx10_ASAP7_75t_L)
   ...
                            -126.8   slack (VIOLATED)

The A0 address needed 348 ps of buffers to reach the entry comparators, and
the match result then fanned out to the allocation choice, valid, tail,
predecessor and slot bits of every entry in the same cycle. The RTL now
writes the match result only into a few placement registers; the new entry
takes its fields from them one edge later, and the next free entry is chosen
a cycle ahead, so only the last gate waits for the match. The change was
compared cycle by cycle with the old entry table in random runs (64, 48 and
50 entries, five seeds, 100,000 cycles each) with no difference.

.. list-table:: Global placement at SS, ideal clocks, same back end
   :header-rows: 1

   * - run
     - worst A1 arrival (ps)
     - worst A1 slack (ps)
     - failing A1 endpoints
     - worst slack of the design (ps)
   * - 64 entries, before
     - 1107.5
     - -53.5
     - 335 of 351
     - -60.4
   * - 64 entries, after
     - 1033.7
     - +21.2
     - 0 of 23
     - -61.4
   * - 48 entries, before
     - 1055.6
     - -7.0
     - 18 of 24
     - -37.2
   * - 48 entries, after
     - 1065.0
     - -10.0
     - 9 of 11
     - -23.5

At 48 entries the change is within the run-to-run spread of about 30 ps. The
A1 path there is still about 330 ps of wire and buffers from A0, 390 ps of
44-bit compare mapped to AND5 chains by the area script, 170 ps of any-hit
reduction and 100 ps to the data store's row. Four kept copies of the A0
registers, each feeding a quarter of the table, reached only about 1000 ps,
because the copies stay near the west port; they were not taken.

The worst paths of the design after the change are the port gating by the
core reset and ``eng_data`` toward the east edge, which the second reset
synchronizer and timing repair address.
