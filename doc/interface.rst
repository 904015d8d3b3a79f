Brunnera-SB interface
=====================

Brunnera-SB takes 64-byte write-backs from the L2 on its west edge, merges
writes to the same line, and sends each line to the encryption engine on its
east edge with the line's stored MAC, its next version number and the result
of an ownership check. The engine returns the new MAC, which is written into
the integrity-tag cache. Tag misses are filled from the memory controller on
the north edge, where key-change and page-conversion commands and the
AXI4-Lite register port also arrive.

Everything below is seen at the ports. Cycle numbers count rising edges of
``clk_core`` unless a port is on ``clk_reg``.

Ports
-----

Every channel is valid/ready. A transfer happens on a rising edge at which
both are high. A source may not withdraw or change a valid transfer before it
is taken. Readies and outgoing valids of the block come straight from flops,
gated by the reset of their domain so that they fall as soon as that reset is
asserted, even between edges.

.. list-table:: Clocks, resets, test and power controller (south edge)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``
     - in
     - 1
     - core clock, 900 MHz (1.111 ns)
   * - ``clk_reg``
     - in
     - 1
     - register clock, ``clk_core`` divided by 2 from the same source, rising edges aligned
   * - ``rst_core_n``
     - in
     - 1
     - core reset, low active, asynchronous assert, released inside on ``clk_core``
   * - ``rst_reg_n``
     - in
     - 1
     - register reset, low active, asynchronous assert, released inside on ``clk_reg``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode: clock gates open under ``scan_en``, reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 20
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - scan chain outputs (0 in functional mode before scan insertion)
   * - ``pwr_droop_alarm``
     - out
     - 1
     - the monitor's droop alarm, buffered, no register (at most 400 ps from the monitor pin)

.. list-table:: L2 write-back, ``clk_core`` (west edge)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``wb_valid``
     - in
     - 1
     - a write-back is offered
   * - ``wb_ready``
     - out
     - 1
     - the block takes it
   * - ``wb_addr``
     - in
     - 34
     - line address (physical address bits 39:6)
   * - ``wb_key``
     - in
     - 10
     - key ID of the writer
   * - ``wb_data``
     - in
     - 512
     - line data, byte ``i`` in bits ``8i+7:8i``
   * - ``wb_mask``
     - in
     - 64
     - byte enables; bit ``i`` set writes byte ``i``

.. list-table:: Drain to the engine, ``clk_core`` (east edge)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``eng_valid``
     - out
     - 1
     - a line is offered
   * - ``eng_ready``
     - in
     - 1
     - ready with a latency of one cycle (see below)
   * - ``eng_data``
     - out
     - 512
     - merged line data; bytes outside ``eng_mask`` are 0
   * - ``eng_mask``
     - out
     - 64
     - union of the byte masks of every write merged into the line
   * - ``eng_addr``
     - out
     - 34
     - line address
   * - ``eng_key``
     - out
     - 10
     - key ID
   * - ``eng_mac``
     - out
     - 56
     - MAC stored for the line before this write
   * - ``eng_version``
     - out
     - 36
     - stored version plus one (a line at the last version is dropped, never sent at 0)
   * - ``eng_tag``
     - out
     - 5
     - drain tag, returned with the new MAC

.. list-table:: MAC return, ``clk_core`` (east edge)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``mac_valid``
     - in
     - 1
     - a new MAC is returned
   * - ``mac_ready``
     - out
     - 1
     - the block takes it
   * - ``mac_tag``
     - in
     - 5
     - ``eng_tag`` of the drain that it belongs to
   * - ``mac_value``
     - in
     - 56
     - the MAC of the line as sent, to be stored with its new version

.. list-table:: Fill and evict, ``clk_core`` (north edge)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``mem_req_valid``
     - out
     - 1
     - a fill request is offered
   * - ``mem_req_ready``
     - in
     - 1
     - the controller takes it
   * - ``mem_req_kind``
     - out
     - 1
     - 0 integrity word of a line, 1 ownership word of a page
   * - ``mem_req_id``
     - out
     - 2
     - fill buffer number, returned with the data
   * - ``mem_req_addr``
     - out
     - 34
     - line address, or the page number in bits 27:0 with bits 33:28 zero
   * - ``mem_fill_valid``
     - in
     - 1
     - fill data is returned
   * - ``mem_fill_ready``
     - out
     - 1
     - the block takes it
   * - ``mem_fill_id``
     - in
     - 2
     - ``mem_req_id`` of the request
   * - ``mem_fill_data``
     - in
     - 128
     - the stored word with its check bits; an ownership word in bits 63:0
   * - ``mem_evict_valid``
     - out
     - 1
     - a dirty word is written back
   * - ``mem_evict_ready``
     - in
     - 1
     - the controller takes it
   * - ``mem_evict_kind``
     - out
     - 1
     - as ``mem_req_kind``
   * - ``mem_evict_addr``
     - out
     - 34
     - as ``mem_req_addr``
   * - ``mem_evict_data``
     - out
     - 128
     - the word with its check bits; an ownership word in bits 63:0, bits 127:64 zero

.. list-table:: Commands, ``clk_core`` (north edge)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``cmd_valid``
     - in
     - 1
     - a command is offered
   * - ``cmd_ready``
     - out
     - 1
     - the block takes it; low while a command is in progress
   * - ``cmd_op``
     - in
     - 2
     - 0 key fence, 1 make page private to ``cmd_owner``, 2 make page shared, 3 reserved
   * - ``cmd_key``
     - in
     - 10
     - key of a fence
   * - ``cmd_page``
     - in
     - 28
     - page number (line address bits 33:6) of a conversion
   * - ``cmd_owner``
     - in
     - 10
     - new owner of a private page
   * - ``cmd_done``
     - out
     - 1
     - one-cycle pulse when the command completes
   * - ``cmd_status``
     - out
     - 2
     - with ``cmd_done``: 0 done, 1 reserved op (nothing done)

.. list-table:: Registers, AXI4-Lite, ``clk_reg`` (north edge)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``reg_awvalid``, ``reg_awready``, ``reg_awaddr``
     - in, out, in
     - 1, 1, 8
     - write address
   * - ``reg_wvalid``, ``reg_wready``, ``reg_wdata``, ``reg_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - write data
   * - ``reg_bvalid``, ``reg_bready``, ``reg_bresp``
     - out, in, out
     - 1, 1, 2
     - write response
   * - ``reg_arvalid``, ``reg_arready``, ``reg_araddr``
     - in, out, in
     - 1, 1, 8
     - read address
   * - ``reg_rvalid``, ``reg_rready``, ``reg_rdata``, ``reg_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - read data
   * - ``reg_irq``
     - out
     - 1
     - interrupt, registered on ``clk_reg``: follows 'any enabled cause set' from the first ``clk_reg`` edge after the causes or ``IRQ_ENABLE`` change

The AXI4-Lite protection signals are not used and are left out of the port
list.

Write-back channel
------------------

A line is taken in every cycle in which ``wb_valid`` and ``wb_ready`` are
high. ``wb_ready`` is high while a line taken in that cycle is sure to find an
entry, counting every line taken before it as a new entry, so a burst of 32
distinct lines into an empty buffer is taken at one line a cycle. With nothing
leaving, the table fills to all ``ENTRIES`` entries before ``wb_ready`` falls.

A write whose address and key match an entry that is still open for merging
is merged into it: its bytes under ``wb_mask`` replace the entry's, and the
mask is the union. A write to a line that an entry holds under another key, or
that an entry holds that is already closed, takes a new entry. Lines of one
address leave in the order in which their entries were made, whatever their
keys.

An entry closes to merging when it is picked for a drain, and stays closed if
that drain misses, so a later write of the line takes a new entry behind it.
A write is matched against the entries one cycle after it is taken, so a write
taken at least one cycle before the pick is part of the drained line and a
write taken in the cycle of the pick or later takes a new entry. When the line leaves without
waiting, the pick is four cycles before the cycle in which ``eng_valid`` rises
with it. A write with an all-zero mask is handled like any other and changes
no byte.

Drain channel
-------------

``eng_ready`` has a ready latency of one cycle. A transfer happens in cycle
t+1 when ``eng_valid`` is high in t+1 and ``eng_ready`` was high in t. The
engine must take a line offered in t+1 when it had ``eng_ready`` high in t.
The block keeps ``eng_valid`` and the line unchanged until the transfer.

The block drains the oldest ready entry. An entry is ready when no older entry
holds the same line, no drain of the same line is waiting for its MAC or its
write-back, and no command holds it. A line leaves at most five cycles after
its pick (cycles 0 to 4, with the east register loaded at the end of cycle 3)
when the engine is ready and both tags hit. With every tag hitting and the
engine always ready, the block drains one line every two cycles.

``eng_version`` is the stored version plus one. ``eng_mac`` is the stored MAC.
``eng_tag`` is a number from 0 to 31 that no other drain waiting for its MAC
holds. A line whose page is private to another key, or whose stored words
have an uncorrectable error, is not sent: it is dropped, counted and logged,
and the ``own_error`` or ``ecc_error`` cause is set.

The version never wraps, because a repeated version under one key would let
an old copy of the line verify again. A line sent with version 2^35 or above
sets the ``version`` cause, so that software can change the key long before
the end of the range (at one drain of a line every 36 ns, 2^35 drains take
about 20 minutes). A line whose stored version is all ones is not sent: it is
dropped, counted and logged with cause 3, and sets the ``version`` cause. Its
stored word is left as it is, so every later drain of that line is dropped
as well.

Ownership rule: the ownership word of the line's page must be valid, and
either shared or private to the line's key. The ownership rule is applied
first: a line that its cached page word refuses is dropped with cause 1 and
sets ``own_error`` alone, with no fill requested and no miss counted, whatever
its integrity word and version.

MAC return channel
------------------

``mac_ready`` is high while the write-back queue has room (four MACs). A MAC
must carry the tag of a line that has been sent and has not had its MAC yet.
The block writes the MAC and the version it sent into the integrity word of
the line, and then frees the tag. A MAC whose tag is not outstanding is taken
and discarded, and sets the ``protocol_error`` cause.

The drain rate of one line every two cycles is kept while every MAC returns
within 56 cycles of its line's transfer. A tag lives from the pick to the
write-back of its MAC, that is latency + 8 cycles, and 32 tags are shared by
lines picked every two cycles. With a latency of L cycles above that bound the
rate is one line every (L + 8)/32 cycles.

Fill and evict channels
-----------------------

A drain whose integrity word or ownership word is not cached requests a fill
of the missing word and waits. A request carries a kind, the line address or
page number, and a fill buffer number. At most four requests are
outstanding, one per buffer number, and never two for the same kind and
address. The controller returns one fill per request, with the request's
number, in any order between numbers.

The controller must serve requests and evicts to one kind and address in the
order it takes them, and an evict taken in the same cycle as a request to the
same address is ordered first. The block never requests a word while a dirty
copy of it waits in the evict queue: it installs a copy of that word instead,
and the queued evict is still offered and written as usual. A fill never
finds its word already cached, because a word enters the cache only through
its own fill buffer, a miss on a word that is being filled waits for that
fill, and a conversion waits for the lines of its page and so for their fills.
An evict is offered for every dirty word that a fill or a page conversion
replaces.

A fill word whose check bits show one wrong bit is corrected when it is
installed. It is stored with its tag and valid bit taken from the request and
new check bits, so a page whose word in memory is all zero is cached as not
owned, and a line whose word is all zero starts at version 0 with MAC 0. A
fill word with two wrong bits is uncorrectable and is stored as it came. An
evicted word leaves corrected, with its dirty bit cleared and new check bits.
A drain that meets an uncorrectable word in its set, and no clean copy of its
own word, is dropped with cause ECC, and the bad word is discarded, so the
next drain of that set fills afresh. An uncorrectable word that a fill
replaces is discarded and sets ``ecc_error``.

Stored words
------------

The integrity word of line address ``A`` lives in set ``A[7:0]``. The
ownership word of page ``P = A[33:6]`` lives in set ``P[7:0]``.

.. list-table:: Integrity word (128 bits)
   :header-rows: 1

   * - bits
     - field
   * - 25:0
     - line tag, ``A[33:8]``
   * - 81:26
     - MAC
   * - 117:82
     - version
   * - 118
     - valid
   * - 119
     - dirty (cleared in memory's copy)
   * - 127:120
     - check bits

.. list-table:: Ownership word (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 19:0
     - page tag, ``P[27:8]``
   * - 29:20
     - owner key
   * - 31:30
     - state: 0 none, 1 private, 2 shared, 3 reserved (as none)
   * - 32
     - valid
   * - 33
     - dirty (cleared in memory's copy)
   * - 56:34
     - zero
   * - 63:57
     - check bits

The check bits are an extended Hamming code (single-error correction,
double-error detection). Data bits are numbered from 0 over the payload
(120 bits for the integrity word, 57 for the ownership word) and are placed at
the code positions 1, 2, 3 ... that are not powers of two. Check bit ``j``
(j = 0 to 6) is the even parity of every data bit whose code position has bit
``j`` set. The last check bit (7 for the integrity word, 6 for the ownership
word, the code's power-of-two positions running out at 64) is the even parity
of all data bits and the other check bits. A word of all zeros is a valid
code word.

Commands
--------

One command is in progress at a time. ``cmd_ready`` is low from the cycle
after a command is taken and high again in the cycle after the one in which
``cmd_done`` is high.

A key fence (op 0) completes only when no line of key ``cmd_key`` that was
taken before or in the same cycle as the fence is still in the block: not in an
entry, not on its way to the engine, and not waiting for its MAC or its
write-back. It may complete some cycles later than that, while write-backs
of other lines that were in flight at that time finish. Such lines close to
merging when the fence is taken, so a later
write of the same line and key takes a new entry. Lines of that key taken
after the fence are held and not drained until ``cmd_done``.

A page conversion (op 1 or 2) does the same for lines whose page is
``cmd_page``, whatever their key, and then writes the page's ownership word
(state private with owner ``cmd_owner`` for op 1, shared for op 2) in place of
any cached copy. The old word is not read, so a page that is not cached is not
filled first. The word is marked dirty. ``cmd_done`` follows the
write. Drains of the page picked after ``cmd_done`` see the new owner.

Op 3 completes in the cycle after it is taken, with status 1, and sets the
``protocol_error`` cause.

Registers
---------

Registers are 32 bits at word addresses. All eight address bits are decoded,
so an address that is not a multiple of four is unused. A write to a read-only
or unused address, or a read of an unused one, gets OKAY and does nothing
(reads give 0). ``reg_wstrb`` bytes that are 0 keep their old value.

Writes and reads are each taken one at a time. ``reg_awready`` and
``reg_wready`` rise together, for one cycle, in the cycle after both valids
are seen, and the register changes at that handshake. ``reg_bvalid`` rises in
the next cycle and holds until ``reg_bready``. ``reg_arready`` rises for one
cycle in the cycle after ``reg_arvalid`` is seen, the read returns the values
from before that handshake edge, and ``reg_rvalid`` rises in the next cycle
and holds until ``reg_rready``. A new access of either kind starts only after
the previous response of that kind has been taken. Its valids are seen from
the first ``clk_reg`` edge after the one at which that response is taken.

Counters, the error log and the interrupt causes are kept on ``clk_core`` and
are read as they stand at the read. A write that acts on the core (a clear of
``IRQ_STATUS`` or ``ERR_INFO``) acts in exactly one core cycle.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - RO
     - 0x53420100
     - block and version
   * - 0x04
     - ``CTRL``
     - RW
     - 0x00008000
     - bit 0 monitor enable, bits 15:8 monitor trim. Bits not listed read 0 and ignore writes.
   * - 0x08
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - causes: bit 0 ``own_error``, 1 ``ecc_error`` (uncorrectable), 2 ``ecc_corrected``, 3 ``protocol_error``, 4 ``droop``, 5 ``version`` (a line sent at version 2^35 or above, or dropped at the last version)
   * - 0x0C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one enable a cause, same bits. Bits not listed read 0 and ignore writes.
   * - 0x10
     - ``ERR_ADDR``
     - RO
     - 0
     - line address bits 31:0 of the first logged drop
   * - 0x14
     - ``ERR_INFO``
     - RO, bit 31 W1C
     - 0
     - bits 1:0 address 33:32, 11:2 key, 21:12 owner key read, 23:22 cause (1 ownership, 2 ECC, 3 version exhausted), 31 valid
   * - 0x1C
     - ``STATUS``
     - RO
     - 0
     - bits 6:0 entries in use, 13:8 tags in use, 16 tag sweep in progress, 31 command in progress
   * - 0x20
     - ``ACCEPTED``
     - RO
     - 0
     - write-backs taken (a merged one counts)
   * - 0x24
     - ``MERGED``
     - RO
     - 0
     - write-backs merged into an existing entry
   * - 0x28
     - ``DRAINED``
     - RO
     - 0
     - lines taken by the engine, counted at the transfer
   * - 0x2C
     - ``MISSES``
     - RO
     - 0
     - drain lookups that found a word not cached
   * - 0x30
     - ``DROPPED``
     - RO
     - 0
     - lines dropped for ownership, uncorrectable ECC or an exhausted version
   * - 0x34
     - ``CORRECTED``
     - RO
     - 0
     - drains, installs and conversions that read or installed at least one word with one corrected bit
   * - 0x38
     - ``MONITOR``
     - RO
     - 0
     - bits 11:0 last reading, 16 a reading has been captured since enable, 17 droop alarm now (synchronized)

Counters wrap at 2^32. The error log keeps the first drop after it is
cleared. Writing 1 to ``ERR_INFO`` bit 31 clears only the valid bit, and a drop
in the same core cycle as the clear is logged. A clear of ``IRQ_STATUS`` or
``ERR_INFO`` acts on the first ``clk_core`` edge after the write's handshake
edge. The droop cause is set while the alarm's synchronized copy is high, so
a clear while the alarm is still high leaves it set.

Thermal and droop monitor
-------------------------

``u_monitor`` is enabled by ``CTRL`` bit 0 and trimmed by ``CTRL`` bits 15:8,
both held on ``clk_reg``. It raises a strobe on its own 25 MHz clock, with the
12-bit reading valid from 5 ns before to 15 ns after the rising edge. The
strobe is synchronized to ``clk_reg`` and the reading is taken on the
``clk_reg`` edge after the synchronized edge, 4.4 to 10.1 ns after the strobe
edge at any phase (specification, monitor reading capture). ``MONITOR`` shows
it at once. With the monitor disabled, no reading is taken. The enable is
sampled on the load edge, so a ``CTRL`` write that clears it on that edge
still lets the reading in, and bit 16 clears one ``clk_reg`` cycle later.

The monitor takes enable and trim on its own clock, as a word only when two
successive samples agree. Software must space two ``CTRL`` writes that change
bit 0 or bits 15:8 at least 120 ns apart. A written word is in use within
121.1 ns (specification, monitor enable and trim).

Resets
------

Each reset acts on its own domain alone. While a domain is in reset, none of
its ports takes a transfer and none of its outgoing valids is high.

Core reset (``rst_core_n`` low) discards every entry, drain, tag, fill and
evict, clears the counters, the error log and the interrupt causes, and
cancels a command in progress without ``cmd_done``. After release the block
clears the valid bits of every cached word in a sweep of 256 cycles, during
which ``wb_ready``, ``cmd_ready``, ``mac_ready`` and ``mem_fill_ready`` stay
low. The four readies rise together in the 258th cycle after the one in which
``rst_core_n`` rises (the 256th in test mode, where the synchronizer is
bypassed), and a write-back offered in that cycle is taken. Dirty cached words
are discarded, not evicted, so memory keeps each word as it was last evicted.
The engine and the memory controller must drop what they hold of this block
when its core is reset. No MAC or fill for a request made before the reset may
arrive after it.

Register reset (``rst_reg_n`` low) ends any register access without a
response, returns ``CTRL`` and ``IRQ_ENABLE`` to their reset values (so the
monitor is disabled), clears the monitor reading, and holds ``reg_irq`` low.
Core traffic goes on. Core-side values (counters, causes, the log) are kept.

Where requests meet
-------------------

Each row gives the outcome at the ports and, where one exists, the bench case
(``run: case``) or model that shows it.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - shown by
   * - a write taken one cycle before the pick of its entry (matched in the pick cycle)
     - the write is in the drained line
     - merging: a write in every cycle around the pick
   * - a write to an entry's line one cycle after the pick
     - new entry, drained after the first line's write-back
     - merging: a write in every cycle around the pick
   * - two writes, same line, different keys
     - two entries, drained in order of arrival
     - merging: new entry closes the older one; every run's scoreboard
   * - same line drained twice
     - the second reads the version that the first wrote (stored v+1, then v+2)
     - every run's scoreboard
   * - fence and write of its key in the same cycle
     - the write is before the fence and drains before ``cmd_done``
     - commands: write and fence of its key in the same cycle
   * - fence and a line of its key waiting for its MAC
     - ``cmd_done`` only after that MAC is written
     - commands: fence right after the last drain of its key, its MAC still outstanding
   * - conversion and drains of its page
     - drains before the command see the old owner, drains after see the new one
     - commands: page conversions with drains before and after
   * - conversion and a write to a line of its page in the same cycle
     - the write is before the conversion, drains with the old owner, and ``cmd_done`` follows it
     - pipeline model
   * - write of a fenced key, or to a page under conversion, taken after the command
     - held in its entry (merges still allowed) and drained after ``cmd_done``
     - commands: a fence holding a full table while 47 lines of its key arrive; message model
   * - fill to a set that a drain has read and not yet compared
     - the fill waits a frame; the drain sees the set as read
     - misses: X cached dirty at version 10 while memory holds 3; pipeline model
   * - fill while every way of its set belongs to a drain in flight
     - the fill waits for a write-back
     - misses: a fill while every way of its set is held
   * - miss on a word waiting in the evict queue
     - the word is taken back from the queue, not requested
     - misses: back-pressured evicts, then writes to the victims' lines
   * - miss on a word already being filled (also two lines of one page missing on its ownership word)
     - the drain waits for that fill, no second request
     - misses: a page-sequential stream on an empty cache; message model
   * - fill of a word that is already cached
     - cannot happen (see fill and evict channels); the RTL asserts it
     - assertion in the drain pipeline
   * - install or conversion write against picks at the full rate
     - it loses at most four frames, then one pick is held back for it
     - misses: fills under full-rate hits; pipeline model
   * - install and conversion write waiting in the same frame
     - the install goes first
     -
   * - install or conversion that must evict a dirty word while the evict queue is full
     - it waits, and retries after the next MAC write-back or when a word leaves the queue
     - misses: install behind a full evict queue; commands: conversion with no usable way; pipeline model
   * - two MACs for one tag
     - the second is discarded as not outstanding (``protocol_error``)
     - registers: IRQ_STATUS is write-one-to-clear (a MAC on a free tag)
   * - MAC return and drain lookup in the same cycle
     - both go ahead; the write-back takes the next odd cycle
     - workload: MAC latencies of 4 to 24 cycles varying per line
   * - register clear and a new cause in the same core cycle
     - the cause stays set
     - registers: a droop clear during an alarm
   * - a drop in the core cycle of an ``ERR_INFO`` clear
     - the drop is logged
     -
   * - a drop while the error log holds one
     - counted in ``DROPPED`` and sets its cause; the log keeps the first drop
     -
   * - read and write of one register at the same handshake edge
     - the read returns the value from before the write; a clear of ``IRQ_STATUS`` or ``ERR_INFO`` shows from the next ``clk_reg`` cycle
     -
   * - write to a counter or another read-only register while the core counts
     - the write does nothing and every event is counted
     -
   * - counter read in the core cycle of an event
     - the value from before the handshake edge; the event shows in the next read
     -
   * - ``MONITOR`` read on the edge of a capture
     - the reading from before that edge
     -
   * - register reset before the handshake edge of a write
     - the write is not made and gets no response
     - register_reset: assert between clk_reg edges while a write is on the port
   * - core reset with a command in progress
     - the command is cancelled without ``cmd_done``
     -
   * - MAC or fill returned after a core reset for a request made before it
     - not allowed (see Resets); a MAC or fill on a tag or buffer number that is not outstanding is discarded and sets ``protocol_error``
     - core_reset: a MAC from before the reset is not outstanding
   * - core reset during a register read of a counter
     - the read completes and returns the value at that cycle, possibly 0
     - core_reset: assert between edges, in mid-traffic, while a counter is being read
