Brunnera-SB specification
=========================

Brunnera-SB is the integrity store buffer between the L2 write-back path and
the encryption engine of one DDR5 channel. It holds up to 64 written lines,
merges writes to the same line and key, and drains the oldest ready line to
the engine with its stored MAC, its next version and an ownership check. The
engine returns the new MAC, which is written with the new version into an
integrity-tag cache. Ownership and integrity words are cached in eight
single-port SRAMs and filled from the memory controller. The block is one
level, ``brunnera_sb``, hardened flat in ASAP7 at 900 MHz.

What is seen at the ports and registers is in the Brunnera-SB interface
document. This document gives the micro-architecture, the sizes and the
physical plan, and records the decisions that the plan left open.

Rates and sizes
---------------

DDR5-7200 moves 57.6 GB/s, which is one 64-byte line every 1.111 ns, so the
block takes one line per cycle at 900 MHz. Drains run at half that rate when
every tag hits, because each drain reads the tag ways in one cycle and its
write-back uses a write cycle later.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - reason
   * - entries (``ENTRIES``)
     - 64 planned, 48 to 64
     - set from the first synthesis to the count nearest 48,000 cells
   * - drain tags (in-flight slots)
     - 32
     - a tag lives L + 8 cycles from pick to write-back; 32 tags at one pick every two cycles cover L = 56
   * - fill buffers
     - 4
     - the plan's four outstanding fills
   * - evict queue
     - 4 words
     - one per fill buffer, so every install can evict
   * - write-back queue
     - 4 MACs
     - absorbs MACs that arrive in the same frame
   * - send queue
     - 4 lines
     - holds decided drains while the engine is not ready
   * - data SRAMs
     - 8 x 64x64 two-port, bit-masked
     - 512 data bits of 64 entries
   * - mask SRAM
     - 1 x 64x64 two-port
     - byte masks of 64 entries
   * - ownership ways
     - 4 x 256x64 single-port
     - 1,024 pages
   * - integrity ways
     - 4 x 256x128 single-port
     - 1,024 lines

Clocks
------

``clk_core`` (1.111 ns) clocks everything but the AXI4-Lite slave.
``clk_reg`` is ``clk_core`` divided by two at the source and enters on its own
port with rising edges aligned, so every path between the two domains is a
timed synchronous path. The constraints declare it as a clock generated from
``clk_core``. Counters, the error log and the interrupt causes stay in the core
domain and are read directly by the register read multiplexer. A register
write that acts on the core is carried as a toggle of a ``clk_reg`` flop,
which the core compares with its own copy, so it acts in exactly one core
cycle.

The droop alarm takes no register on its way to ``pwr_droop_alarm``, and a
two-stage ``sb_sync`` on ``clk_core`` gives the ``droop`` cause.

Clock gates are ``sb_clock_gate`` instances (an integrated clock gate with a
test enable tied to ``scan_en``) on every register bank that loads under one
enable: each entry's address and key, each slot's payload, the ingress and
write registers, the lookup words, the send queue, the fill buffers, the
evict queue and the east output register.

Monitor reading capture
~~~~~~~~~~~~~~~~~~~~~~~

The monitor's strobe is asynchronous. It passes a two-stage ``sb_sync`` on
``clk_reg``, a flop without reset keeps the previous synchronized level, and
the reading is loaded into ``mon_reading`` on the ``clk_reg`` edge after the
synchronized rising edge (the qualified scheme). The reading is valid from
5 ns before to 15 ns after the strobe edge, so the load edge must fall inside
that window at every phase of the strobe against ``clk_reg``.

The strobe edge at the monitor pin is time 0, and T = 2.222 ns. If the
first synchronizer stage takes the strobe on an edge at time e1, the second
stage rises at e1 + T and the load follows at e1 + 2T. The earliest e1 is just
after time 0. The latest comes when the strobe arrives at the end of its
bounded path (1.111 ns, the constraint on the monitor's strobe and reading
pins), just misses the setup time of the first stage and waits a whole
period. One cycle of metastability adds T. The reading pins have the same
1.111 ns bound, so a new reading is at the load flop by -3.889 ns, and the
change at +15 ns cannot arrive before +15 ns.

The margins below use the largest setup (56 ps) and hold (69 ps) of the
ASAP7 DFFHQNx1 at SS and an allowance of 100 ps for the skew between the
synchronizer and the load flop. The setup margin is measured from the arrival
of the new reading to the load edge, the hold margin from the load edge to the
earliest arrival of the next change.

.. list-table::
   :header-rows: 1

   * - case
     - first stage edge e1 (ns)
     - load edge (ns)
     - setup margin (ns)
     - hold margin (ns)
   * - zero delay (RTL testbench)
     - 0 to 2.222
     - 4.444 to 6.667
     - 9.444
     - 8.333
   * - bounded paths
     - 0 to 3.389
     - 4.444 to 7.833
     - 8.177
     - 6.998
   * - bounded paths, one cycle of metastability
     - 0 to 5.611
     - 4.444 to 10.055
     - 8.177
     - 4.776

The load therefore falls between 4.4 and 10.1 ns after the strobe edge at
every phase. The early end never comes near the window, because the load is
at least two periods after the strobe edge. The late end keeps 4.8 ns, which
still covers two further periods of metastability. The strobe is high for
20 ns and the edges are 40 ns apart, so every strobe gives exactly one
synchronized rising edge and one load.

The testbench sweeps the strobe edge over 16 phases of ``clk_reg`` in 140 ps
steps. The model inverts the reading outside its window, and the case
``registers: reading window at every phase of clk_reg`` checks that every
capture is the value from inside the window. It measured loads from 4.487 to
6.645 ns after the edge, against the 4.444 to 6.667 ns of the first row.

Monitor enable and trim
~~~~~~~~~~~~~~~~~~~~~~~

The monitor's ``enable`` and ``trim[7:0]`` pins are driven by the nine
``CTRL`` flops of ``sb_regs`` (``mon_enable`` and ``mon_trim``) through
``sb_monitor_if``, with no further register. The monitor samples them on its
own 25 MHz clock, so a write that changes several bits can be sampled while
only some of them have arrived. Its provider therefore takes a word only when
two successive samples agree (Brunnera-SB integration notes, thermal and
droop monitor). This is safe when at most one sample can fall between the
first and the last arrival of one change, which needs the spread of the nine
arrivals plus the provider's sampling window to stay under the 40 ns period.

We bound every one of the nine paths to between 0 and 1.111 ns, counted from
the ``clk_reg`` edge at the block's pin with the clock tree included. The
spread is then at most 1.111 ns, skew between the nine flops included, and
38.9 ns of the period is left for the provider's sampling window and the
jitter of its clock. The bound is the longest that the targets allow on a
crossing or an asynchronous input, as on the strobe and the reading. It is
under 3% of the monitor's period, so a tighter one would gain nothing.

Two changes that follow each other by less than a period plus the spread and
the sampling window can each leave a mixed word in successive samples, and two mixed words can agree
on a value that was never written. Writes of ``CTRL`` that change the enable
or the trim must therefore be at least 120 ns (three monitor periods) apart.
Every written word is then taken, at most 121.1 ns after its write edge. That
covers a mixed first sample, the agreeing second one and one synchronizer
stage in the provider.

.. list-table::
   :header-rows: 1

   * - item
     - bound
   * - delay of each bit, ``clk_reg`` pin to monitor pin
     - 0 to 1.111 ns
   * - spread between the nine bits
     - at most 1.111 ns
   * - left in the 40 ns period for the provider's sampling window
     - 38.9 ns
   * - spacing of ``CTRL`` writes that change the enable or the trim
     - at least 120 ns
   * - new word taken by the monitor, after its write edge
     - at most 121.1 ns

Resets
------

Each domain has an ``sb_reset_sync``: two flops with an asynchronous clear,
whose output is asserted at once and released on the domain's clock. Every
other flop has a synchronous reset from that output. Every ready and every
outgoing valid is ANDed with a synchronizer output, so it falls when the reset
port falls, between edges. The core domain has a second synchronizer whose
output gates only the port readies and valids, so those AND gates hang on a
flop and not on the buffer tree of every core flop's reset, which would
otherwise sit inside the east port's 35% share of the period. In test mode the
synchronizers are bypassed and the port drives the reset directly.

A core reset clears entries, slots, fill buffers and queues. After release the
tag store writes a zero word (valid 0, check bits 0) into every way of every
set, one set per cycle for 256 cycles, while ``wb_ready``, ``cmd_ready``,
``mac_ready`` and ``mem_fill_ready`` stay low. A register reset clears only the
AXI4-Lite slave, ``CTRL``, ``IRQ_ENABLE``, the monitor capture and ``reg_irq``.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``sb_ingress``
     - A0 register of the west port, ``wb_ready`` from the free-entry count
   * - ``sb_entry_cam``
     - the entry table in flops, the one-cycle match and allocation (A1), line ordering, command marks
   * - ``sb_age_matrix``
     - age order of the entries and the oldest-ready pick
   * - ``sb_data_store``
     - the nine ``sb_sram_64x64`` wrappers, the write registers (A2), one write and one read port
   * - ``sb_drain_pipe``
     - the lookup pipeline (D1 to D4) for drains, installs and conversions, the frame, the send queue and the east register
   * - ``sb_secded_encode``, ``sb_secded_decode``
     - the extended Hamming code of the stored words, by parameter width
   * - ``sb_tag_store``
     - the eight tag SRAM wrappers, the read and write ports by frame, the reset sweep
   * - ``sb_inflight``
     - 32 slots from pick to write-back, the write-back queue, the MAC port, way marks
   * - ``sb_miss_unit``
     - fill buffers, request merging, take-back from the evict queue, the evict queue, the ``mem_`` ports
   * - ``sb_command``
     - fences and page conversions
   * - ``sb_regs``
     - AXI4-Lite slave on ``clk_reg``; counters, causes and error log on ``clk_core``
   * - ``sb_monitor_if``
     - strobe synchronizer, reading capture, droop synchronizer and droop path
   * - ``sb_sync``, ``sb_reset_sync``, ``sb_clock_gate``, ``sb_sram_*``
     - wrappers

Accept path
-----------

- A0: the ``wb_`` transfer is registered at the west edge.
- A1: the A0 line's address and key are compared with every valid entry. A hit
  on an entry that is open for merging, with the same address and key, merges
  the line into it. Otherwise the free entry chosen in the previous cycle is
  allocated, open, at the young end of the age order. If any other entry holds
  the same address (closed, or with another key), the new entry records the
  youngest of them as its predecessor and is not ready until the predecessor
  has left the table, and that predecessor is closed to merging, so a later
  write never lands in an entry that a younger entry of its line follows. The
  line is also compared with every busy slot whose line is recorded (from D1
  on), and the new entry is not ready until that slot's write-back.
- A2: the write registers drive the data and mask SRAMs, which write at the
  end of the cycle. A new entry writes all 64 bytes (``wb_data`` with bytes
  outside the mask set to 0) and its mask word with every bit enabled. A merge
  writes only the bits of the bytes under its mask, and writes ones into the
  mask word under its mask, so masks accumulate without a read.

``wb_ready`` is a flop, high only while a line taken in the current cycle is
sure to find an entry, counting the lines already taken that have not reached
A1. A merge frees nothing in advance, so the count assumes every line makes
an entry, and a burst of distinct lines into an empty table is taken at one
per cycle until all ``ENTRIES`` entries are in use or claimed.

Entry state
-----------

Each entry holds its address (34 bits), key (10), and the state bits:
valid, open (mergeable), picked (in a drain), predecessor valid and
predecessor number, slot wait valid and slot number, a four-bit fill wait
mask, flushing (before the command in progress) and held (after it). An entry
is ready when it is valid, not picked, waits for no predecessor, slot or fill,
and is not held.

The match result reaches only a few placement registers at the A1 edge: the
new entry reads its predecessor and slot from them for one cycle and takes
them into its own fields at the next edge, and the predecessor's tail and
open bits are cleared at that edge too, while the next line's match masks
them meanwhile. The next free entry is chosen one cycle ahead, independently
of the match, so only the last gate of the allocation waits for it.

These events can meet in one cycle, and the rules are:

- The back end reports an entry as done (sent, with the slot that now holds
  its line, or dropped) while A1 would record that entry as the new line's
  predecessor. The new entry takes no predecessor; it takes the slot wait from
  the slot comparison instead, which covers a sent line.
- A slot is freed while A1 compares against it. The comparison ignores a slot
  that is being freed.
- A fill completes in the cycle that a missed entry is told to wait for it.
  The completing fill's bit is cleared from the new mask.
- An entry is told to wait with an empty mask. It is ready again at once.

Drain path and frame
--------------------

The tag SRAMs run a fixed two-cycle frame: reads in even cycles, writes in odd
cycles. Picks are made in odd cycles, so a drain's lookup (D1) is always in an
even cycle.

- D0 (odd): the age matrix picks the oldest ready entry from registered state
  only. The entry is marked picked, which closes it to merging from the next
  cycle, and the free slot offered by ``sb_inflight`` is taken. A pick is
  offered only when a slot is free and the drains in D1 to D3 plus the send
  queue number less than four.
- D1 (even): the pick registers drive the set addresses, and all four ways of
  both caches are read. The slot records the line address and key.
- D2 (odd): the syndromes of all eight words are computed, the words are
  corrected and the tags compared, and the results are registered. The data
  and mask SRAMs are read at the entry's row, one edge after the last write
  that a merge made before the pick, so a merged write always reaches the
  drain.
- D3 (even): the ownership rule is applied, the version incremented and the
  outcome decided, early enough in the cycle for the entry table to act on it
  at the same edge. The outcome is one of: sent (the line
  goes to the east register, or to the send queue when that is not empty or
  the east register will not be free), dropped (ownership, uncorrectable
  error, or a stored version of all ones), or miss (a word is not cached). The slot records the hit way and the
  new version when the line is sent, and is freed otherwise.
- D4 (odd): the east register drives the port.

A missed entry is unpicked and waits for the fill buffer that
``sb_miss_unit`` names (a new request, an outstanding fill of the same word,
a word taken back from the evict queue, or any busy buffer when all four are
busy). If both words miss, the integrity word is requested first. An
uncorrectable word in a set with no clean hit drops the line, and the bad
ways are written with a zero word in D4, so that the next drain of the set
misses cleanly and fills.

The send queue holds decided drains without their data. When it is not empty,
its oldest line rereads the data SRAMs in a cycle after which the east
register will be free, and the line moves to the east register one cycle
later. The entry is freed at that reread, not at D3.

Installs and conversions
------------------------

A fill buffer whose word has arrived, or was copied from the evict queue,
installs it through the same lookup pipeline. It takes an even cycle in which
no drain reads. An install or conversion owns two frames: the odd cycle right
after its read makes no pick, so its write in D4 never meets a drain between
read and compare; that odd cycle also makes no write-back, so no way changes
between its read and its victim choice; and the next even cycle makes no
other install or conversion read, so the next one sees this one's write. If
an install has waited four frames, the next pick is held back for one frame.

In D3 an install picks a victim way: never one
that a slot has recorded, first an invalid or uncorrectable way, then a clean
way in round-robin order, then a dirty way when the evict queue has room. A
dirty victim's corrected word is sent to the evict queue with its dirty bit
cleared and new check bits. When no way can be used, the install waits until
a slot is freed or a word leaves the evict queue, and retries. The write is made in D4, ahead of any
write-back in that cycle, and the fill's waiting entries are released.

A word from memory is decoded in the install's D3. If it is clean or
correctable, it is written corrected, with the tag and valid bit of the
requested address, dirty clear and new check bits: memory's all-zero word then
becomes a cached page with no owner, or a line at version 0, and never makes
the drain miss again. An uncorrectable word is written as it came, so every
drain that meets it is dropped and the way is cleared. A word copied from the
evict queue is written dirty, with new check bits.

A page conversion writes the new ownership word through the same path. If
the page's word is cached it is overwritten, otherwise a victim is chosen as
for an install. The old word is not needed, so the page is not filled first.
The new word is dirty.

Write-back
----------

A returned MAC enters the write-back queue if its tag's slot holds a line
that has left the block. It is written in the next odd cycle that no install
or conversion uses: the integrity word of the slot's set and way gets the
line tag, the MAC, the new version, valid and dirty, with new check bits. The
slot is freed in the same cycle, which releases an entry that waits for it.

A way recorded by a slot is never chosen as a victim, so the write-back always
finds its line where the drain read it. An entry is not ready while a slot
holds its line, so a second drain of the line reads the version that the
first one wrote.

Misses, fills and evicts
------------------------

Each fill buffer keeps its kind, its address and its state (requested,
waiting for data, ready to install). A miss is compared with the four
buffers and the evict queue in D3. A match on a buffer waits on it; a match in
the evict queue copies that word into a free buffer, ready to install, so a
word is never requested while its newer copy waits to be written. The queued
word stays where it is, because an evict that is offered on the port may not
be withdrawn, and memory then gets the same version that the cache holds. Requests leave in buffer order. Fills are accepted in any
order by number. A fill whose number is not waiting for data is discarded and
sets ``protocol_error``.

Commands
--------

``sb_command`` registers a command, and in the next cycle (the mark cycle)
``sb_entry_cam`` sets flushing and clears open on every valid entry whose key
(fence) or page (conversion) matches, and on the A0 line, which is the line
taken in the command's own cycle. From the cycle after the mark, a matching
line that A1 places into the table is held. The command waits until no entry
is flushing, and then until every slot that was busy at that moment has been
freed. Slots are not compared with the command's key or page, which saves
about 2,000 cells, so ``cmd_done`` can come later than the last matching
write-back but never earlier. A fence then completes; a conversion first
writes its word. Completion clears every held bit and
pulses ``cmd_done``.

Every line stays covered until it is gone: an entry exists from A1 until its
line is sent or dropped, and a slot holds a sent line until its write-back.

Stored words and check bits
---------------------------

The word layouts and the code are in the interface document. ``sb_secded_decode``
computes the syndrome in D2 and corrects in D3. A zero syndrome is clean; a
syndrome with the overall parity set points at one bit, which is flipped; a
nonzero syndrome with the overall parity clear is uncorrectable. The code
positions are fixed by the data-bit order, so the bench and the reference
model encode exactly as the RTL does.

Floorplan
---------

The die is sized from the synthesized netlist with scan at 54% starting
utilization: macros 10,534 um2 (nine 8.36 x 28 um, four 16.72 x 42 um, four
16.72 x 84 um), the monitor 384 um2, and about 9,500 um2 of cells, which gives
about 37,800 um2, or 216 x 180 um at an aspect of 1.2. The figures of the
first synthesis replace these in the run records.

- Data macros in two columns in the west third, pins facing each other
  across a channel of about 22 um that holds the A2 write registers, the read
  data buffers and the hold buffers on the macro inputs. Five macros in the
  outer column are mirrored (MY); four in the inner column are R0.
- Integrity ways in two back-to-back pairs in the north-east, ownership ways
  the same in the south-east, pins facing the channels between the pairs.
- The entry table and age matrix in the centre, the lookup pipeline between
  the tag groups, the east register along the east edge.
- The monitor's centre is at 35% of the width from the west edge and 30% of
  the height from the south (about 75.6, 54.0 um), with a 3 um placement halo
  and an M1 to M4 routing blockage. Its supply pins on M4 are reached from M5
  straps. The droop pin faces south, and ``pwr_droop_alarm`` is placed on the
  south edge below it, about 50 um away.
- Pins: west on M4 and M6, east on M4 and M6, north on M5 and M7, in the order
  of the data flow along each edge.
- Power: M1 and M2 rails, M5 and M6 straps, M8 and M9 mesh with the block's
  supply pins on M9. Signals are routed on M7 and below.

Port registers
~~~~~~~~~~~~~~

The parent takes 65% of the 1.111 ns period on the east ports, so an
``eng_`` output keeps 389 ps inside the block, less 33 ps of setup
uncertainty, and its register's clock may arrive up to 55.6 ps after the
domain's mean (5% of the period). About 300 ps remain for the register's
clock-to-output delay and the wire to the pin, with the 5% late derate on
both. The first full pass placed the ``eng_data`` register beside the data
SRAMs, about 180 um from its pin, and missed by 353 ps.

Every functional port whose path reaches a register through repeaters (and,
for an input, at most one gate) therefore has that register on the row site
nearest its pin, placed before global placement and kept there. The reach is
30 um. On M4 at the platform's 32 ohm/um and 0.17 fF/um such a wire is about
1 kohm and 5 fF, under 20 ps behind an SDFHx1, and the same wire carries an
input to its register. The registers of the east edge, about 800, take under
5% of a 30 um band along it. The floorplan check in CI finds the registers by
their connections and fails one beyond the reach.

A port that reaches more than four registers keeps its registers where
placement puts them. The development run found 1,695 port registers, the
farthest 27.9 um from its pin, and 200 ports without a register of their own:

.. list-table::
   :header-rows: 1

   * - ports
     - count
     - reason
   * - ``mem_fill_data``, ``mem_fill_id``
     - 130
     - each bit loads all four miss buffers through their write selects
   * - ``reg_araddr``, ``reg_awaddr``, ``reg_wdata``, ``reg_wstrb``
     - 46
     - decoded into the register file's fields, or unread (18 data bits)
   * - valid, ready and done handshakes, ``reg_irq``
     - 19
     - driven or read through logic, not straight from or to one register
   * - ``cmd_status[1]``, ``reg_bresp``, ``reg_rresp``
     - 5
     - constant outputs

The handshakes include ``eng_valid``, ``mac_ready`` and ``mac_valid``, so
those three east ports are not registered at the pin. Registering them would
change the frozen RTL's handshake timing, and their paths are timed against
the same budget.

Clock tree
----------

The SRAM clock pins (50 fF on a two-port macro, two pins) are taken off the
tree before clock tree synthesis and fed afterwards from the register tree
through buffers of their own, so no flop shares a net with them and the 60 ps
clock slew limit holds. Clock nets use a non-default rule on M5 and M6.

The tree is built from BUFx12 with clusters of ten registers within 30 um.
After the tree, leaf buffers move to the centre of their registers, leaves
wider than 80 um are split, and registers that the builder hung on branch
nets move to the nearest leaf. A split group of fewer than three registers
gets its copy of the leaf buffer fed from a branch net of the same gate
within 150 um, the latest one that still brings it to the registers' mean,
and not from the far leaf's input at the end of a long wire, which had left
a lone east port register 100 ps late.

The builder balances each gate's subtree on its own and puts the gates' clock
pins at the depth of the free registers' leaves, so a gated register arrives
early or late by its gate and subtree (from 57 ps early to 30 ps late at SS),
and a wide subtree spreads by up to 78 ps inside. The tree is therefore
balanced from the root down against a target, the 99.5th percentile of the
register arrivals at SS. Each child of a branch net (a buffer or a gate)
whose latest register arrives one 18 ps step or more before the target gets
that many BUFx2 delay cells ahead of its input, as high in the tree as they
fit, and its own children are then judged against the target less that
delay. Two passes run after the tree is built and one more after the SRAM
feeds and the scan enable tree, whose buffers and legalization move the
arrivals again. A register later than the target stays as it is.

``clk_reg`` serves under a hundred registers, so a chain of BUFx2 at its root
brings its mean arrival to that of ``clk_core`` (within 10 ps at SS), and
paths between the two domains see only the skew of the trees and that of the
two pins. The pins lie within 12 um of each other on the south edge, so the
chip can feed both from one branch of its tree. We budget 20 ps between them
(under 2% of the core period): the constraints add it to the setup and hold
uncertainty of every path between the domains, and the integration notes hold
the chip to it. The
``clk_reg`` reset synchronizer is placed with the register port's registers
before global placement, so the tree reaches it with the rest of its domain.

SRAM clock arrival
~~~~~~~~~~~~~~~~~~

Each SRAM clock buffer takes its input from the free net within 150 um whose
arrival is the latest not after the planned one, and BUFx2 delay cells make
up the rest. The planned arrival is the registers' mean at SS less a lead:

.. list-table::
   :header-rows: 1

   * - pins
     - lead at SS
     - reason
   * - ``clk`` of the tag ways, ``rclk`` of the data and mask SRAMs
     - 40 ps
     - covers most of the 50 ps input hold with the launching flop's
       clock-to-output delay, and gives the read data 40 ps more
   * - ``wclk`` of the data and mask SRAMs
     - 90 ps
     - the write data, address and mask need 50 ps of hold at every corner,
       and start at the A2 registers in the channel with most of the period
       to spare

The write clock's lead gives the write pins their hold from the launching
flop's clock-to-output delay and the lead (about 50 ps at FF) instead of from
hold cells on every bit, and costs the write paths 50 ps of their setup
slack. The read paths are untouched, since ``rclk`` has its own buffer.

Clock skew
~~~~~~~~~~

The project measures the ``clk_core`` skew at SS as the spread of the clock
arrival over every register clock pin of ``clk_core`` and every SRAM clock
pin, each SRAM pin taken at its arrival plus its planned lead. The aim is
60 ps on the routed, extracted database. The flow's stage reports print it as
``clk_core skew slow with the SRAM clock pins at their planned lead``, beside
the spread over the registers alone. Sign-off's ``clocks`` figure
(``clock_skew_ns``) is read beside it.

Scan enable and test mode
~~~~~~~~~~~~~~~~~~~~~~~~~

``scan_en`` reaches about 13,600 SE pins. Placement gives the port a buffer
and builds a provisional tree. At the tree step the tree is built again from
the clock leaves that the chains are cut from: each leaf BUFx12 drives at
most 24 SE pins within 40 um at the centroid of its loads, and BUFx16f
branches of at most eight loads, with repeaters every 60 um, lead to the
port buffer. The estimate at placement parasitics is under 70 ps at every SE
pin. ``test_mode`` reaches the reset bypass of each reset synchronizer across
the die. Both nets are held by case analysis in the functional constraints,
which keeps the resizer off them, so the placement step lifts the case
analysis for its own session and buffers them.

Slew is repaired to 90% of the library's 320 ps (288 ps) at placement, at
the tree stage and on the global-route parasitics, so that detailed routing
leaves every pin under the limit.

Power and drop
--------------

The macros at full load take 9 x 1.5 + 4 x 2.5 + 4 x 4 = 39.5 mW and the
monitor 0.4 mW (the specification's figures). The static drop limit is 3% per
rail, and 1% at the monitor's supply pins.

Power grid
~~~~~~~~~~

The block is fed over its M9 straps, which are its supply pins. Below them the grid has an M8 and M9 mesh,
M7 straps that join the mesh to the M6 straps, M5 and M6 straps, and the M1 and M2 rails of the rows. The
SRAMs and the monitor take their supply on M4, so each of them gets its own M5 straps that join the core's
M6. Signals keep M2 to M7.

The grid is derived from the current of each region at 0.7 V:

.. list-table::
   :header-rows: 1

   * - region
     - load
     - power
     - current
   * - data SRAMs, west columns (x 19 to 58 um, y 44 to 184 um)
     - 9 x 1.5 mW
     - 13.5 mW
     - 19.3 mA
   * - integrity ways, north-east (x 111 to 200 um, y 100 to 184 um)
     - 4 x 4 mW
     - 16.0 mW
     - 22.9 mA
   * - ownership ways, south-east (x 111 to 200 um, y 2 to 44 um)
     - 4 x 2.5 mW
     - 10.0 mW
     - 14.3 mA
   * - monitor (x 66 to 90 um, y 48 to 64 um)
     - 1 x 0.4 mW
     - 0.4 mW
     - 0.6 mA
   * - logic, from the workload
     - 
     - 13.6 mW
     - 19.4 mA
   * - block, at the workload
     - 
     - 119.1 mW
     - 170 mA

The workload's macro figure (105.5 mW) is larger than the sum of the macro figures above, so the drop
estimates below were made with two current maps and the larger drop is quoted.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
     - vias to the layer below
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um (rows)
     - pdngen default
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um, 2.16 um over SRAMs and the monitor
     - stacked from M2, and from the macros' M4 pins
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - pdngen default
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - V6 arrays at 0.078 um cut pitch
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um
     - V7 arrays at 0.114 um cut pitch
   * - M9
     - vertical
     - 1.6 um
     - 10.8 um
     - V8 arrays at 0.114 um cut pitch

Each M7 strap with its spacing blocks 11 M7 tracks, so the two straps of every 10.8 um take 22 of the 169
tracks (13%). Signals use about 7% of M7.

The M5 to M8 via stacks of the first grid are gone. Their M6 and M7 pads were as tall as an M8 strap
(1.6 um), above the deck's 640 nm maximum width of M6. The V6 and V7 arrays are placed at the cut pitches
above because pdngen's default arrays break the deck's cut spacing.

Expected drop
~~~~~~~~~~~~~

The figures are estimates from the floorplan database (macros and taps placed, logic not yet placed) with
the logic current spread over the tap cells. They come from the flow's own static analysis with the
platform's layer resistances (M8 and M9 at 8.4 and 8.9 mohm/um), fed on the M9 straps. They are not the
sign-off figures, which need the routed database and the workload's power.

.. list-table::
   :header-rows: 1

   * - figure
     - first grid
     - this grid
     - limit
   * - worst drop, VDD
     - 3.30% to 4.71%
     - 0.97% to 2.15%
     - 2.5% goal, the specification's 3%
   * - worst drop, VSS
     - 3.22% to 4.83%
     - 0.89% to 1.96%
     - 2.5% goal, the specification's 3%
   * - monitor supply pins
     - 0.33% to 0.83%
     - 0.09% to 0.23%
     - 1%

The worst point moved from the data SRAMs of the outer west column to those of the inner one
(x 54 um). The sign-off run of the first grid measured 3.48% on VDD and 3.56% on VSS.

Scan
----

Full scan: every flop but the six reset synchronizer flops (asynchronous
clear, which no ASAP7 scan flop has) is replaced by a scan flop. Chains stay
in one clock domain, hold at most 1,000 flops, and never end on a
synchronizer's first stage. The clock gates take ``scan_en`` on their test
enable. There are 20 chains.

The chains are stitched by location after global placement and cut again
after the tree from whole clock leaves, in west-to-east stripes that run up
one half and down the other, so a hop leaves its leaf only between leaves.
A hop between leaves sees their skew, and each such hop needed hold buffers
in the first full pass (6,914 of its 10,867). Every scan port gets a buffer
of its own at its pin.

Protocol models
---------------

Two Murphi models check the ordering rules of this document at the smallest
size where requests collide. ``make model`` translates each with rumur,
compiles it with ``gcc -O2 -mcx16`` and runs it on four pinned cores within
five minutes. They are not run in CI.

The message model takes every port transfer and internal step (pick, lookup
and compare, install, write-back, command step) as one atomic event in any
order. A message that the receiving state does not expect is an error: a MAC
for a tag without a sent line, a fill for a buffer that is not waiting, a line
on a tag the engine still holds, a second request for one word. The pipeline
model steps the block cycle by cycle with the two-cycle frame, A0 to A2, D0 to
D4, the registered ``eng_ready``, the send queue and its reread, and only the
stalls and bypasses stated here.

Both hold three lines X, Y and Z in one integrity set of two ways, and pages P
(X, Y) and Q (Z) in one ownership set of one way, with two keys.

.. list-table::
   :header-rows: 1

   * - item
     - design
     - message model
     - pipeline model
   * - entries, drain tags, fill buffers
     - 48, 32, 4
     - 3, 2, 2
     - 3, 2, 2
   * - evict, write-back, send queue
     - 4, 4, 4
     - 1, none, 2
     - 1, 1, 2
   * - write-backs and commands per run
     - any
     - 3 and 2
     - 3 and 1

They check:

- Ownership: a line leaves only if the page state at its pick grants its key,
  and is dropped only if it does not.
- Data: a drain never sends a row read before the last merge into its entry;
  every write reaches the engine once or is dropped, and never behind older
  data of its address.
- Order: no pick passes an older entry of its line or a drain of it that waits
  for its write-back. Every copy of an integrity word records whether its
  version is the last one sent, and a drain must send from such a copy, across
  evicts, copies from the evict queue, fills and conversions.
- Commands: completion only when no line taken before or with the command
  remains; no line taken after it drains earlier; no later write merges into
  an earlier line.
- Deadlock: the message model must be able to reach a quiet block from every
  state. The pipeline model, once no input can be offered, answers at once and
  must finish a line, tag, buffer or command every 16 cycles until quiet.
- The frame: no install or conversion writes a set between a drain's read and
  its compare (the second review's false miss).

Cover points (merge in the pick cycle, copy from the evict queue, wait on a
busy buffer, blocked install, dirty evicts, send queue reread, ECC and
ownership drops, fence, conversion, a drain of X comparing while fills of Y and
Z are outstanding) must all be reached.

The first version of this document failed four checks, and the rules that
close them are now in the sections above:

.. list-table::
   :header-rows: 1

   * - fault
     - trace
     - rule
   * - F1 version reused
     - a write-back of X frees its way between an install's read and its victim choice; the install replaces X as clean, and X is refilled at an old version
     - no write-back in the odd cycle after an install or conversion read
   * - F2 conversion lost
     - a second install reads the ownership set before a conversion's write and then replaces the converted word as clean
     - no install or conversion read in the frame after one
   * - F3 hang
     - an install blocked by a full evict queue waits for a write-back that never comes
     - a blocked install also retries when a word leaves the evict queue
   * - F4 older data last
     - X with key 0, X with key 1, then X with key 0 again merges into the first entry, so the engine gets the newest data before the older line of key 1
     - a new entry of a line closes the older entry to merging

With those rules both models pass: 7.30 million states in 112 to 150 s for
the message model, 7.39 million states in 79 to 169 s for the pipeline model
(time varies with load). Each of eight mutations of the pipeline model and
three of the message model is caught by the check it breaks.

The models leave out reset and the tag sweep, registers and the monitor, byte
masks (a line is one unit of data), MAC values, single-bit errors and bad
ownership words, and more than one set. The pipeline model gives at most one
MAC, fill, request or evict per cycle (a request with an evict is allowed) and
takes commands in cycles without an answer. With a fourth write-back neither
model finishes in five minutes. The message model's liveness only asks that a
quiet block be reachable, with no fairness.

Decisions
---------

The plan left these open, or they changed while the models and the RTL were
written:

- A tag is freed at its write-back, not at MAC capture, so a slot and a tag
  are the same thing. The full rate then holds to a MAC latency of 56 cycles.
- No fill writes a set between a drain's read and its compare, because
  installs and conversions keep the next frame free of picks. A drain
  therefore never sees a disturbed set, and the false miss of the second
  review (a cached dirty line refilled with an older version) cannot occur.
- The drain path never stalls: decided lines wait in a send queue without
  their data and reread it, so the data SRAM outputs need no holding.
- A conversion overwrites the ownership word without filling it first.
- Evicted words leave corrected, with the dirty bit cleared and new check
  bits. A word copied back from the evict queue is installed dirty, and the
  queued evict still goes out, since an offered evict may not be withdrawn.
- A filled word takes its tag and valid bit from the request, so an all-zero
  word in memory is a valid start (no owner, version 0) and cannot make a
  drain miss forever.
- An uncorrectable word drops the drain that meets it and is replaced by a
  zero word, and it is counted and logged.
- The check for a fill of a word that is already cached is left out, because
  it cannot happen: a word enters a cache only through its own fill buffer, a
  miss on a word that is being filled waits for that fill, and a conversion
  waits for an outstanding fill of its page. An assertion in the RTL covers
  it.
- When both words of a drain miss, only the integrity word is requested; the
  ownership word is requested when the drain is picked again, so ``MISSES``
  counts two lookups.
- The version never wraps. At one drain of a line every 36 ns the 36-bit
  version would wrap in about 41 minutes, and a repeated version under one
  key lets an old copy of the line verify again. A line sent at version 2^35
  or above sets the ``version`` interrupt cause, which leaves software about
  20 minutes to change the key, and a line whose stored version is all ones
  is dropped and logged with cause 3 instead of being sent at version 0. The
  all-ones test is made on the corrected word in D3, in parallel with the
  ownership rule.
- The owner field of a shared page is written as 0. For a drop with cause
  ECC, the error log's owner is the owner of a clean ownership hit, or 0.
