Brunnera-SB design review
=========================

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan, and a second set of cases came from a later
reading of the plan. Each finding below came with a failing case, and each
has a fix and a test or run that covers it. Bench cases are named as
``run: case`` after the bench's run names (``+test=...``). Later findings from
the models and the bench follow the review's rows.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A write merges into entry E in the cycle that E is picked, and its SRAM write lands on the edge of E's data read, so the drain sends old data.
     - high
     - The pick uses registered state only; the data SRAMs are read in D2, one edge after the last write that a merge made up to the pick.
     - merging: a write in every cycle around the pick; pipeline model
   * - R2
     - A fill chooses the way that a drain in flight has hit, and the drain's later write-back overwrites the filled line or reuses a version.
     - high
     - The slot is taken at D0 and records set and way; a fill never chooses a recorded way and waits while all four are recorded; installs keep the next frame free of picks, so no fill writes a set between a drain's read and compare.
     - misses: fills to the set of a drain held at the engine; misses: a fill while every way of its set is held; pipeline model
   * - R3
     - (a) Four misses to one uncached page fill it into four ways. (b) A dirty victim waits in the evict queue, and a new miss on it refills an older version.
     - high
     - Fill buffers and queued evicts keep kind and address; a miss waits on a matching fill or installs a copy of the queued evict; a fill of a cached word is discarded; the controller keeps per-address order.
     - misses: a page-sequential stream on an empty cache; misses: back-pressured evicts, then writes to the victims' lines; message model
   * - R4
     - A slot is checked free at pick and taken at D4, so two drains leave with one tag.
     - high
     - The slot is allocated at D0 and carried down the pipeline, freed on a miss, a drop or the write-back.
     - slots: all 32 tags in use; every run checks that no tag is reused while its MAC is outstanding
   * - R5
     - A line of key K is in A0 when a fence for K is taken, or has left the table with its MAC outstanding, and the fence completes without it.
     - high
     - The mark cycle flags the A0 line and every matching entry; a slot holds a sent line until its write-back; the command waits for both; a line taken in the command's cycle is ordered before it.
     - commands: write and fence of its key in the same cycle; commands: fence right after the last drain of its key, its MAC still outstanding
   * - R6
     - Late MACs push write-backs into lookup cycles, and each one costs a drain.
     - medium
     - A fixed two-cycle frame: lookups in even cycles, tag writes in odd cycles, picks in odd cycles.
     - workload: drain figure with MAC latencies of 4 to 24 cycles varying per line
   * - R7
     - Sixteen slots need MACs within 26 cycles for the full rate.
     - medium
     - 32 slots; a tag lives L + 8 cycles, so the full rate holds to L = 56, and the interface document states the slower rate beyond.
     - slots: MAC latency 40, 56 and 88 against the stated rates
   * - R8
     - A reset asserted between edges leaves readies high until the next edge, and a handshake completes into a reset slave.
     - medium
     - Every ready and outgoing valid is a flop ANDed with the asynchronously asserted reset of its domain.
     - core_reset and register_reset: reset asserted between edges, readies checked at once, an access in the first cycle after
   * - R9
     - Counters or the error log on ``clk_reg`` count all or none of the drains, which come phase-locked every second core cycle.
     - medium
     - Counters, the error log and the causes live on ``clk_core``; register writes reach the core as one-cycle pulses through a toggle.
     - workload and ownership: counters and error log against the model; registers: a droop clear during an alarm
   * - R10
     - A two-port SRAM's clock pins (50 fF) on a flop leaf break the 60 ps clock slew limit and move port registers out of their window.
     - medium
     - The SRAM clock pins are fed after the tree from the register tree through buffers of their own.
     - first full pass: after the tree the 26 SRAM clock pins arrive 84.4 ps early to 4.6 ps late against the registers' mean at SS, with a worst slew of 53.3 ps over both corners, and no flop shares their nets. Release 1.0 run, routed and extracted before the ECO: 63.7 to 9.0 ps early at SS, 37.2 ps early to 3.8 ps late at FF, worst slew 53.9 ps. Release 1.0 after the ECO round (flow's report with its own extraction): 65.2 to 8.8 ps early at SS, 38.7 ps early to 0.2 ps late at FF, worst slew 53.9 ps; sign-off's clock pin slew at TT 47.5 ps. Release 1.1, after the second and third ECO rounds (clock wires kept): sign-off's clock pin slew at TT 48.2 and 48.3 ps, port registers within 47.5 ps of the mean; the SRAM clock pins were not re-read. Release 1.2, after the fourth and fifth ECO rounds (clock wires kept): clock pin slew at TT 48.2 and 48.1 ps, port registers within 47.7 and 47.9 ps of the mean at SS; the SRAM clock pins were not re-read. One-pass flow for release 1.3 (tree stage): the write clock on a buffer of its own 90 ps ahead of the mean took the hold cells at the SRAM write pins from 1,126 (release 1.2) to 119 at global route; the leads reached are still up to 25 ps off their plan. First rebuild of release 1.3 from an empty build (b344207), after the tree at SS: the SRAM clock pins 135.9 to 14.0 ps before the register mean (read clocks up to 71.9 ps before it where 40 ps was planned, write clocks up to 135.9 ps where 90 ps was planned), 143.4 to 18.3 ps at global route; not yet read routed or extracted.
   * - R11
     - The cell estimate leaves out about 15,900 repair buffers, so the routed utilization and count are higher than planned.
     - medium
     - The die is sized from the synthesized netlist with scan, channel area is kept, and synthesized and routed counts are reported apart.
     - first full pass: 69,625 cells synthesized at 53.99% utilization, 85,082 after the tree (10,867 hold buffers, 2,358 clock tree cells) at 58.4%. Closure bundle to global route: 79,233 after the tree (4,893 hold cells). Release 1.0 run: 69,607 synthesized, 77,845 after the tree (3,484 hold cells, 2,310 clock tree cells) at 57.1%, 78,058 routed at 57.2% before the ECO, 78,254 logic cells after the ECO round (3,712 hold cells, 92 new slew buffers). Release 1.1: 78,475 after the second ECO round (3,809 hold cells) and 78,560 after the third (3,826 hold cells). Release 1.2: 78,676 after the fourth ECO round (3,829 hold cells) and 78,720 after the fifth (3,830 hold cells, 57.6% utilization); with the larger hold delay cells freed, a copy from placement had 2,448 hold cells at global route against 3,610. One-pass flow for release 1.3 (variant C, global route): 77,540 cells, 2,098 hold cells, 57.5%. First rebuild of release 1.3 (b344207), global route: 78,604 cells, 2,456 hold cells, 57.7%.
   * - S1
     - A fill disturbs the set of a drain between read and compare; the drain misses, frees its slot, and a refill from memory brings back an older version of a cached dirty line.
     - high
     - No fill writes a set between a drain's read and compare (installs keep the next frame free of picks), so the false miss cannot happen.
     - misses: X cached dirty at version 10 while memory holds 3; pipeline model
   * - S2
     - A tag or owner with one wrong bit is compared before correction, so a cached dirty line misses and is refilled at an old version, or a valid line is dropped.
     - high
     - D2 corrects every word and compares the tag with the syndrome taken into account; the ownership rule in D3 reads the corrected owner; installs write corrected words.
     - ecc: one wrong bit at each of the 128 integrity and 64 ownership positions, then hits and owner checks in every way
   * - S3
     - A line of a fenced key that arrives during the fence is held in the table, and the fence waits for it, so neither completes.
     - high
     - A fence waits only for lines marked at its start (entries, A0 to A2 and slots); later lines of its key are held and do not count.
     - commands: a fence holding a full table while 47 lines of its key arrive
   * - S4
     - A fill gets no port cycle to read its set while drains hit at the full rate, so it and any fence behind it wait for as long as the traffic lasts.
     - high
     - An install owns a read and a write frame; after four lost frames the next pick is held back for one frame.
     - misses: fills under full-rate hits; pipeline model
   * - S5
     - After a core reset alone, the memory controller still expects the word of an evict that the block discarded, and every later evict is off by one.
     - high
     - Specified: the engine and the memory controller drop every transaction of the block when its core reset is asserted, and the reset stays low until they have.
     - core_reset: the bench's engine and memory models drop their transactions at the core reset, as the interface requires
   * - S6
     - The 36-bit version wraps after about 41 minutes of drains of one line, and old versions then repeat under the same key.
     - high
     - A line sent at version 2^35 or above sets the version cause; a line whose stored version is all ones is dropped and logged (cause 3) instead of wrapping.
     - reference model: version never wraps; ownership: version at the end of its range
   * - F1
     - (protocol model) A write-back frees X's way between an install's read and its victim choice; the install replaces X as clean, and X is refilled at an old version.
     - high
     - The install's victim marks are taken in D2, and no write-back is made in the odd cycle after an install or conversion read.
     - misses: install against a write-back; pipeline model
   * - F2
     - (protocol model) A second install reads the ownership set before a conversion's write and replaces the converted word as clean; a line of the old owner then leaves.
     - high
     - No install or conversion read in the frame after one.
     - commands: conversion against an install; pipeline model
   * - F3
     - (protocol model) An install blocked by a full evict queue waits for a write-back that never comes.
     - high
     - A blocked install or conversion retries when a slot is freed or a word leaves the evict queue, also in its own decision cycle.
     - misses: install behind a full evict queue; commands: conversion with no usable way; pipeline model
   * - F4
     - (protocol model) X with key 0, X with key 1, then X with key 0 again: the third write merges into the first entry, and the engine gets the newest data ahead of the older line of key 1.
     - high
     - A new entry of a line closes the older entry of that line to merging, from the cycle of its placement.
     - merging: new entry closes the older one; every run's scoreboard applies the rule
   * - B1
     - (bench) A word copied back from the evict queue was withdrawn from the port while offered.
     - medium
     - The word is copied into a fill buffer and the queued evict stays on the port.
     - misses: back-pressured evicts, then writes to the victims' lines
   * - B2
     - (bench) A page whose ownership word in memory is all zero was requested again and again and its line never left.
     - medium
     - A filled word takes its tag and valid bit from the request, so the page is cached as not owned and the line is dropped.
     - ownership: more drops
   * - L1
     - (reading of the laid-out design) An install that finds every way of its set recorded waits and retries; each attempt counted its corrected words, so one corrected fill raised ``CORRECTED`` by 2, and by 92 against 10 corrected fills with late MACs.
     - medium
     - An install or a conversion counts its corrected words only in the attempt that writes.
     - misses: a fill while every way of its set is held (one corrected install)
   * - L2
     - (reading of the laid-out design) The ownership term of ``CORRECTED`` was not qualified by a lookup, and D3's data registers have no reset, so an idle D3 stage counted every cycle from power-up and set ``ecc_corrected``.
     - medium
     - The ownership term is qualified by a lookup of the ownership ways, as the integrity term is.
     - four-state reset run (``reg_irq`` and ``CORRECTED`` with every cause but droop enabled), planted fault ``reset_x_idle_corrected``
   * - L3
     - (reading of the laid-out design) The D3 one-hot hit assertions were checked in every cycle and failed on the idle pipe's power-up state after a legal reset.
     - low
     - Each is checked only while D3 holds a lookup of that cache.
     - four-state reset run with the RTL's assertions, planted fault ``reset_x_idle_hit_assertion``
   * - L4
     - (reading of the laid-out design) The constraints timed ``clk_core`` and ``clk_reg`` as switching at the same instant at their pins, and no document gave the chip a pin skew figure, so a skew beyond the hold slack of ``clear_toggle`` to ``clear_seen`` would lose a write-one-to-clear.
     - high
     - 20 ps of pin skew is budgeted on every path between the domains (53 ps setup and 28 ps hold uncertainty), and the integration notes hold the chip to it.
     - own check ``clock-pin-skew`` (planted fault ``clock_pin_skew_missing``), in CI on the placed database and on the routed ECO databases of the second and third layouts of the mends (worst hold +19.8 ps at FF on the third, after each of its four rounds); sign-off ``slack`` on both layouts: every path between the domains meets setup and hold at every corner in both modes, and the fourth round of the third layout passes the whole sign-off (run records of the second and third layouts of the mends and of the third layout's later rounds)
   * - L5
     - (sign-off of the second layout of the mends) The scan restitch at the tree stage moved the input of a buffer that drove both chain 0's ``scan_out[0]`` and the mask of byte 10 to the chain's new tail, so byte 10 took ``u_ingress.a0_mask[12]`` in place of ``a0_mask[10]``.
     - high
     - A chain's port moves alone where a buffer on the old tail's net also drives functional loads, and the net it leaves loses the port's name.
     - sign-off ``equiv`` and ``rtl``: the second layout's placed database passes, its tree database fails equiv on the 9 registers; the tree step with the mend on the same placed database passes both (run record of the second layout of the mends); on the third layout, laid out with the mend, equiv, rtl, gatesim, power and ir pass every item of the design, and the own check ``scan-shift`` shifts every chain (run record of the third layout of the mends); equiv and rtl pass again after each later ECO round, and the fourth round passes the whole sign-off (run record of the third layout's later rounds)

