Brunnera-SB integration notes
=============================

Brunnera-SB is delivered as a hard block for one DDR5 channel. A server die
places twelve copies, one beside each channel's encryption engine. The block
is 222.588 x 186.570 um, with its signal pins on the four edges and its supply
pins on M9, and it contains the power team's thermal and droop monitor. These
notes give what the chip must provide around the block and what it must
respect over it. Port meanings and protocols are in the Brunnera-SB interface
document, and the floorplan and clock tree in the Brunnera-SB specification.

Pins
----

The block has 1,941 signal pins. Pins on the west and east edges are on M4 and
M6, and pins on the north and south edges are on M5 and M7. Each group follows
the data flow along its edge, and no pin lies within 4 um of a corner. The
abstract gives the position of each pin.

.. list-table::
   :header-rows: 1

   * - group
     - prefix
     - edge
     - layers
     - pins
     - clock
   * - L2 write-back
     - ``wb_``
     - west
     - M4, M6
     - 622
     - ``clk_core``
   * - drain to the engine
     - ``eng_``
     - east
     - M4, M6
     - 719
     - ``clk_core``
   * - MAC return
     - ``mac_``
     - east
     - M4, M6
     - 63
     - ``clk_core``
   * - fill and evict
     - ``mem_``
     - north
     - M5, M7
     - 336
     - ``clk_core``
   * - commands
     - ``cmd_``
     - north
     - M5, M7
     - 55
     - ``clk_core``
   * - registers (AXI4-Lite)
     - ``reg_``
     - north
     - M5, M7
     - 99
     - ``clk_reg``
   * - clocks and resets
     - ``clk_``, ``rst_``
     - south
     - M5, M7
     - 4
     - none, the resets are asynchronous
   * - test controls
     - ``scan_en``, ``test_mode``
     - south
     - M5, M7
     - 2
     - constant in each mode
   * - scan chains
     - ``scan_in``, ``scan_out``
     - south
     - M5, M7
     - 40
     - the chain's clock
   * - power controller
     - ``pwr_``
     - south
     - M5, M7
     - 1
     - none

Along each edge:

- West, from south to north: ``wb_mask``, ``wb_data`` bits 511 down to 256,
  the address, key and handshake, then ``wb_data`` bits 255 down to 0.
- East, from south to north: ``eng_data`` (bit 511 first), ``eng_mask``, the
  drain's address, key, MAC, version, tag and handshake, and the MAC return at
  the north end beside the integrity ways.
- North, from west to east: the register port, commands, fill requests,
  evicts and fills.
- South, from west to east: scan chains 0 to 9, ``pwr_droop_alarm`` right
  below the monitor (about 78 um from the west corner), the clocks, resets and
  test controls within 12 um of the middle of the edge, and scan chains 10 to
  19.

Clocks
------

``clk_core`` runs at 900 MHz (1.111 ns) and ``clk_reg`` at 450 MHz
(2.222 ns). Both must come from one source, with ``clk_reg`` divided by two
at that source and each of its rising edges aligned with a rising edge of
``clk_core`` at the block's pins. The constraints declare ``clk_reg`` as
generated from the ``clk_core`` pin and time the paths between the two
domains as synchronous, with both pins switching at the same instant. Inside
the block, a chain of BUFx2 at the root of the ``clk_reg`` tree brings its
mean arrival at the registers to that of ``clk_core``.

- Skew between the two clock pins adds to the setup and the hold of each
  path between the domains. Those paths lie inside the block, so the timing
  models do not show them. The chip must keep the two pins within 20 ps of
  each other, either way, at every corner. The constraints add these 20 ps to
  the uncertainty of every path between the domains (53 ps for setup and
  28 ps for hold), and the block is closed with them.
- The clock uncertainty within one clock (33 ps for setup, 8 ps for hold) is
  the specification's. None of it is set aside for skew between the pins.
- Port budgets count from the block's mean clock arrival at its registers.
  The chip's clock tree must therefore balance each clock pin as a sink with
  the block's insertion delay, so that the chip's registers beside the block
  see the same edge as the block's port registers. The timing models carry
  the insertion delay as clock tree path arcs, and the sign-off report gives
  the mean arrival of each clock in each mode and corner.
- Sign-off requires every register on a port path to lie within 5% of the
  period of its clock's mean arrival, at every corner (55.6 ps on
  ``clk_core``, 111 ps on ``clk_reg``).
- The AXI4-Lite master on the chip side must run on ``clk_reg`` itself, or on
  a clock of the same frequency and phase.
- In scan shift both clocks run at 100 MHz with the same waveform, and paths
  between them are timed as in functional mode, so the pins must be aligned
  in test as well.
- The monitor runs on its own internal clock and needs none from the chip.

Resets
------

- ``rst_core_n`` and ``rst_reg_n`` may be asserted at any time, together or
  alone, and must be held low for at least two cycles of their clock. Each is
  released inside through a two-flop synchronizer on its clock.
- Both are asynchronous inputs. The constraints bound all paths from the
  reset ports at 1.111 ns and check no hold against either clock.
- When a reset is asserted, the readies and outgoing valids of its domain
  fall through the synchronizer's clear and one gate, without waiting for a
  clock edge.
- When ``rst_core_n`` is asserted, the engine and the memory controller of the
  channel must drop every transaction they hold for the block, including an
  evict whose request was taken and whose word was not, and ``rst_core_n``
  must stay low until both have done so. A MAC or fill on a tag or buffer
  number that is not outstanding is discarded and flagged as a protocol
  error; one on a number that is outstanding again is taken as that
  request's.
- For 256 cycles after the core reset ends, the block clears its tag caches
  and keeps ``wb_ready``, ``cmd_ready``, ``mac_ready`` and ``mem_fill_ready``
  low. The four readies rise together in the 258th cycle after the one in
  which ``rst_core_n`` rises (the 256th in test mode, where the synchronizer
  is bypassed).
- A register reset alone leaves core traffic running (Brunnera-SB interface,
  Resets).

Port budgets
------------

The budgets are the specification's. Each is the share of the period that the
chip may use outside the block, for inputs and outputs alike, and it counts
from the block's mean clock arrival at its registers. The block's clock tree
and the spread of its port registers therefore stay within the block's
share.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
     - outside share
     - outside time
   * - east
     - ``eng_*``, ``mac_*``
     - ``clk_core``
     - 65%
     - 722 ps
   * - west
     - ``wb_*``
     - ``clk_core``
     - 45%
     - 500 ps
   * - north
     - ``mem_*``, ``cmd_*``
     - ``clk_core``
     - 40%
     - 444 ps
   * - north
     - ``reg_*``
     - ``clk_reg``
     - 50%
     - 1,111 ps
   * - south
     - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``clk_core``
     - 50%
     - 556 ps in functional mode, 5 ns in shift
   * - south
     - ``scan_in[19]``, ``scan_out[19]``
     - ``clk_reg``
     - 50%
     - 1,111 ps in functional mode, 5 ns in shift
   * - south
     - ``pwr_droop_alarm``
     - none
     - inside only
     - at most 400 ps from the monitor's pin to the block's pin

The east edge leaves the block only 35% because the engine feeds its first
cipher round without a register. ``eng_ready`` has a ready latency of one
cycle, so the block uses it only from a register. The scan budget is the
implementation's and stands in the sign-off configuration, not in the
specification.

The budgets are set as follows:

- The constraints set each port's maximum input or output delay to its share
  of the period and its minimum delay to 0.
- Before the clock tree the delays refer to the ideal clock. Once the tree is
  built the flow reads the constraints again, and each delay then refers to
  the register whose clock arrival lies nearest the mean at every corner (a
  reference pin on the delay). The reference therefore follows the tree
  through repair and the ECO rounds, and sign-off reads the constraints afresh
  on the final layout.
- The written constraints among the hand-off files name these reference
  registers.
- A minimum delay of 0 means that the chip must not change an input before
  the block's mean clock arrival of the edge that launches the new value, and
  that the block's outputs may change from that arrival on. Any further hold
  need of the chip's registers is the chip's to meet.
- Sign-off assumes each input driven by a ``BUFx4_ASAP7_75t_R`` and each
  output loaded with 5 fF. The chip must drive each input at least that
  strongly, and must load each output with no more than 5 fF or buffer it
  next to the pin.
- In shift mode the functional ports carry nothing that is captured or used.
  They have no budget there, and their paths are only bounded at 1.111 ns.

Neighbours
----------

- The engine must honour the one-cycle ready latency of ``eng_ready`` and
  return every MAC with the tag it was given. The full drain rate needs the
  MAC back within 56 cycles of the line's transfer.
- The memory controller must serve fill requests and evicts to one kind and
  address in the order in which it takes them, an evict taken in the same
  cycle as a request being first. It returns fills by number, in any order
  between numbers. It must store evicted words as given and return them with
  their check bits.
- Software owns the ownership words in memory. A page whose word is all zero
  is not owned, and every drain to it is dropped.

Supply and static drop
----------------------

``VDD`` and ``VSS`` have their pins on M9. The pins are the top stripes of
the block's grid, 1.6 um wide, and run north to south across the block.
Each net has one stripe every 10.8 um, and a ``VDD`` stripe and a ``VSS``
stripe lie 5.4 um apart. The abstract gives their positions. The chip's grid
must connect to each stripe. Signals inside the block are routed on M2 to M7.

The specification limits the static drop to 3% of the supply per rail, from
the chip's source to any cell, and to 1% at the monitor's supply pins. The
drops of the levels add, so the limit is shared between them. The block holds
its own drop, from its M9 pins to its cells, to 2.5% per rail. The chip
may use the remaining 0.5% per rail, from its source to the block's pins. The
drop is solved at the typical corner, so the millivolts below are of 0.70 V.

.. list-table::
   :header-rows: 1

   * - where
     - whole limit
     - block, from its M9 pins
     - chip, to the block's M9 pins
   * - ``VDD`` (drop) and ``VSS`` (rise), each
     - 3% (21 mV)
     - 2.5% (17.5 mV)
     - 0.5% (3.5 mV)
   * - the monitor's supply pins
     - 1% (7 mV)
     - the block's figure, at most 1%
     - 1% less the block's figure

- The block's figure takes each M9 stripe as held at the supply along its
  whole length. The chip's 0.5% must therefore cover its drop to any point of
  any stripe, not only to the stripe ends.
- Sign-off judges the block alone against the whole 3%, so a passing run
  does not show the 2.5% target by itself. The Release 1.0 run record gives
  the block's figure for each rail against 2.5%.
- The chip's share reaches the monitor too. The project's check holds the
  block's figure at the monitor's pins to 1%, so with the chip at its full
  0.5% the block's figure there must not exceed 0.5%. The Release 1.0 run
  record gives that figure.
- The drop is solved with the power of the sign-off workload, which contains
  the specification's assumed macro power (39.5 mW for the SRAMs at full
  load, 0.4 mW for the monitor). All drop figures are therefore estimates.

Thermal and droop monitor
-------------------------

``u_monitor`` is 24 x 16 um. The thermal map fixes its centre at 35% of the
block's width from the west edge and 30% of its height from the south edge,
about (77.9, 56.0) um from the block's south-west corner. Its signal pins are
on M5, its supply pins on M4, and M5 straps of the block's grid reach the
supply pins.

- No cell lies within 3 um of the monitor, and no wire on M1 to M4 crosses it.
  The project's keep-out check holds the routed block to both rules.
- The abstract covers each layer that the block uses with an obstruction over
  the whole outline, so the chip routes nothing across the block. Chip-level
  fill and any other shape added to the merged layout must still leave M1 to
  M4 clear over the monitor and add nothing within 3 um of it.

The monitor's ``droop_alarm`` pin faces south. A buffered path with no
register takes it to ``pwr_droop_alarm`` on the south edge right below, about
48 um of wire. The constraints bound that path to 400 ps, from the monitor's
pin to the block's pin, in both modes. The alarm is a level, asynchronous to
both clocks, and a synchronized copy inside sets the ``droop`` interrupt
cause.

What the chip must meet:

- The chip routes ``pwr_droop_alarm`` to the power controller with no
  register between them.
- The pin is loaded with no more than 5 fF, or buffered next to the pin,
  because the 400 ps holds at that load.
- The chip bounds its part of the route with a maximum delay from the
  block's pin. The timing models carry no arc for this path, so the chip adds
  the block's 400 ps when it checks the power controller's reaction time.
- The power controller takes the alarm as an asynchronous input.

The monitor's ``enable`` and ``trim[7:0]`` come from the ``CTRL`` flops on
``clk_reg`` with no register between them and the pins. The constraints hold
each of the nine paths between 0 and 1.111 ns from the ``clk_reg`` edge at the
block's pin, so the bits of one write reach the monitor within 1.111 ns of
each other, at any phase of the monitor's clock (specification, monitor
enable and trim).

What the monitor's provider must do:

- Take enable and trim as asynchronous inputs. Each bit passes a two-stage
  synchronizer on the monitor's clock, and a new word (enable and trim
  together) is taken only when two successive synchronized samples agree. A
  sample that catches a write in flight then differs from the next one and is
  never used.
- Keep the last word taken until a new one is taken.
- Keep its sampling window, the setup, hold and clock jitter of the first
  synchronizer stage, under the 38.9 ns that the spread leaves in its 40 ns
  period.

What the chip's software must meet:

- Two ``CTRL`` writes that change the enable or the trim are at least
  120 ns apart. Closer writes can leave mixed words in two successive
  samples, and these can agree on a value that was never written.
- A written word is in use at most 121.1 ns after the ``clk_reg`` edge that
  loads it into ``CTRL``.

Test
----

Every flop except the six reset synchronizer flops is a scan flop. The flops
form 20 chains, each from ``scan_in[i]`` to ``scan_out[i]``, and the chip's
test controller shifts them at 100 MHz on both clocks with ``scan_en`` and
``test_mode`` high.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - 0 to 18
     - ``clk_core``
     - the ``clk_core`` flops cut into 19 vertical stripes of equal count, chain i on the i-th stripe from the west
   * - 19
     - ``clk_reg``
     - every ``clk_reg`` flop

- A chain holds at most 1,000 flops, stays in one clock domain and never ends
  on the first stage of a synchronizer. It runs north through the west half
  of its stripe and back south through the east half, so that it starts and
  ends near its pins. The Release 1.0 run record lists each chain's length.
- The ASAP7 scan flop has only an inverted output, so every chain inverts at
  each flop. The pattern generator must follow that inversion.
- ``test_mode`` high opens the clock gates under ``scan_en`` and bypasses the
  reset synchronizers, so the reset ports control every flop's reset during
  test. The six synchronizer flops have no scan twin and are not on a chain.
- ``scan_en`` and ``test_mode`` are held constant in both modes of the
  constraints (low in functional mode, high in shift), so no path from them is
  timed. The test controller must change them only while the clocks are
  stopped.
- The constraints have no capture mode. A capture cycle runs the functional
  paths, which the functional mode times at 900 MHz with ``test_mode`` low.

Timing models
-------------

The Liberty models, one each for SS, TT and FF, are written from the final
database with its extracted parasitics, its clock tree propagated and the
functional constraints. They contain:

- setup and hold arcs from the clock pins to each input that reaches a
  register
- clock-to-output arcs for each registered output, as tables over the
  output load
- combinational arcs where an input reaches an output without a register,
  such as the reset ports to the readies and valids
- the insertion delay of each clock, as minimum and maximum clock tree path
  arcs
- the capacitance of each pin

All arcs are referred to the clock pin. Taken with the block's mean insertion
delay, each setup arc and each clock-to-output arc leaves the chip at least
the budget of its port, because the block's sign-off holds its part of each
port path to the rest of the period. This is how the budgets show in
the models.

The models leave out some parts of the block's timing:

- Shift mode is not modelled, since the models are built from the functional
  constraints alone. Shift timing at the chip follows from the scan budgets
  above, or from the netlist with its parasitics and the shift constraints.
- The paths inside the block are not in the models, among them those between
  ``clk_core`` and ``clk_reg``. This is why the skew rule for the two clock
  pins is given above.
- The droop alarm path starts at the monitor, which has no clock, so
  ``pwr_droop_alarm`` has no arc.
- The tool sets the OCV derates, the clock uncertainty and the port delays of
  the constraints aside while it writes a model. The chip applies its own
  derates and uncertainty to the block.
- Setup and hold arcs are single values, taken with a sharp edge at the input
  pin. The chip's driver must therefore be at least as strong as the
  ``BUFx4_ASAP7_75t_R`` that sign-off assumes.
- The models carry no power data.

An arc whose path passes through an SRAM rests on the kit's typical-only SRAM
views and is an estimate.

Hand-off files
--------------

``make views`` builds the hand-off files into ``build/flow/views``. It runs
the stages that they need, from synthesis through the ECO rounds, and repeats
only the stages whose inputs have changed. ``FLOW_CPUS`` and ``FLOW_THREADS``
set the cores and threads of the flow (0-7 and 8 unless given)::

   make views

The files are build outputs and are never committed. ``make signoff`` builds
them as well, and then runs sign-off and the project's checks on the last ECO
round's database (variant ``eco4``; the first round reads the routed database,
and each later one the round before's).

.. list-table::
   :header-rows: 1

   * - file
     - content
     - corner, mode
   * - ``brunnera_sb.gds``
     - layout after the last ECO round. The SRAMs and the monitor are empty cells, whose layouts the chip's assembly supplies.
     - all
   * - ``brunnera_sb.lef``
     - abstract: outline, signal pins, the M9 supply pins, and an obstruction over the outline on each layer that the block uses
     - all
   * - ``brunnera_sb.v``
     - netlist without physical-only cells (taps and fill)
     - all
   * - ``brunnera_sb_func.sdc``
     - constraints of the functional mode, written after the tree, with the reference registers of the port delays. They apply to the netlist with its parasitics, not to the Liberty model.
     - functional
   * - ``brunnera_sb_shift.sdc``
     - constraints of scan shift, written the same way
     - shift
   * - ``brunnera_sb_slow.lib``, ``brunnera_sb_typical.lib``, ``brunnera_sb_fast.lib``
     - timing models (see Timing models)
     - SS, TT, FF, functional
   * - ``brunnera_sb_slow.spef``, ``brunnera_sb_typical.spef``, ``brunnera_sb_fast.spef``
     - extracted parasitics. ASAP7 has one set of extraction rules, so the three files carry the same values.
     - SS, TT, FF

The monitor's views are committed in ``views/monitor``. Its LEF and its
Liberty views for SS, TT and FF are generated by ``views/monitor/make_views.py``
and give no timing arc on its outputs, which change on its own clock. Its
Verilog model replays a trace from ``tests/cases`` for simulation.

Integration reports
-------------------

``make views`` writes the timing reports for integration into
``build/flow/view_reports``, one OpenROAD session for each mode and corner,
with the constraints of the mode, the tree built, and the parasitics that
sign-off extracted from the last ECO round's database (the typical corner takes the slow
corner's file, as the views do). ``make signoff`` writes the sign-off report
to ``build/signoff/brunnera_sb`` and the logs of the project's checks to
``build/checks``. Sign-off times both modes at SS, TT and FF with extracted
parasitics, 5% OCV and the clock uncertainty. The six summaries of the
release run are committed as an excerpt in the run record's companion file
``runs/release_1_0_reports.txt`` (``make report-excerpt``); the figures of
the release stand in the Release 1.0 run record.

Figures of a path through an SRAM rest on the kit's typical-only SRAM views,
which the constraints derate by 10% instead of 5%. Figures of drop and power
rest on the specification's assumed macro power. Both kinds are estimates.

.. list-table::
   :header-rows: 1

   * - report
     - modes and corners
     - file
     - estimate
   * - worst setup and hold slack of each clock, of each port group's inputs and outputs against its budget (the port delays), of the droop path and of the monitor's outputs into the block
     - functional and shift, at SS, TT and FF
     - ``view_reports/MODE_CORNER_summary.txt``
     - where a path passes through an SRAM
   * - setup and hold, the three worst paths of each clock, with the clock paths expanded
     - functional and shift, at SS, TT and FF
     - ``view_reports/MODE_CORNER_setup.rpt``, ``view_reports/MODE_CORNER_hold.rpt``
     - where a path passes through an SRAM
   * - droop path, monitor pin to ``pwr_droop_alarm``, against its 400 ps bound
     - functional and shift, at SS, TT and FF
     - ``view_reports/MODE_CORNER_droop.rpt``; at SS also ``build/checks/droop-delay.log``
     - no
   * - the monitor's interface, bounded (strobe, reading and droop alarm into the block as paths in the report, enable and trim from the ``CTRL`` flops as worst slack in the summary)
     - functional and shift, at SS, TT and FF
     - ``view_reports/MODE_CORNER_monitor.rpt`` and ``view_reports/MODE_CORNER_summary.txt``; crossings in sign-off's ``report.json``, check ``crossings``, with ``crossings/crossings.tsv``
     - no
   * - worst slack of each kind (setup, hold, output setup and hold, recovery, removal, clock gating), as sign-off judges it
     - functional and shift, at SS, TT and FF
     - sign-off's ``report.json``, check ``slack``, with ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``
     - where a path passes through an SRAM
   * - port delays held to the budgets
     - functional and shift
     - sign-off's ``report.json``, check ``sdc``
     - no
   * - mean clock arrival of each clock, and port registers against it
     - functional and shift, at SS, TT and FF
     - sign-off's ``report.json``, check ``clocks``
     - no
   * - static drop of ``VDD`` and ``VSS``
     - functional, TT
     - sign-off's ``report.json``, check ``ir``, with each node in ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``
     - yes
   * - drop at the monitor's supply pins
     - functional, TT
     - ``build/checks/monitor-ir.log``
     - yes
   * - drop map pictures of both rails
     - functional, TT
     - ``runs/brunnera_sb_drop_vdd.png`` and ``runs/brunnera_sb_drop_vss.png``, drawn by ``make drop-map`` from sign-off's node voltages
     - yes
   * - power on the workload
     - functional, TT
     - sign-off's ``report.json``, check ``power``, with each instance in ``power/instances.tsv``
     - yes
