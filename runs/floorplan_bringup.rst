Floorplan bring-up
==================

The first runs of ``make floorplan`` and ``make place`` on the RTL stopped twice, once in the power grid and
once in the pin step of the placement stage. Both were flow faults, not design faults, and both fixes stay
in the flow.

Power grid
----------

The first grid joined the M6 straps to the M8 mesh directly. pdngen reported::

   [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (226.5300, 189.2790) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

M6 and M8 both run horizontally in this kit, and pdngen places vias only where straps cross, so the M6 straps
were joined to nothing above them. The grid now joins M8 to the vertical M5 straps with via stacks, at a cut pitch of
0.078 um for the cuts between M6 and M7. M7 carries no straps and stays free for signals. The M8 to M9 vias
use a cut pitch of 0.114 um.

Pin step of the placement stage
-------------------------------

The floorplan places and fixes every pin, by interface edge and in runs of 64 held in order. The placement
stage then ran the pin placer again on those pins, and it aborted::

   [INFO PPL-0044] Pin group: [ wb_mask[0] wb_mask[1] wb_mask[2] wb_mask[3] wb_mask[4] ... ]
   ... Assertion '__n < this->size()' failed.
   Signal 6 received

The placer rebuilds its groups from the constraints kept in the database and does not expect their pins to
be fixed already. Since the pins need no second placement, the Makefile now copies the database over that
step.

.. list-table::
   :header-rows: 1

   * - step
     - before
     - after
   * - power grid
     - PDN-0179, no database
     - grid built, VDD and VSS pass ``check_power_grid -floorplanning``
   * - pin step of placement
     - abort in ``ppl::Netlist::createIOGroup``
     - database copied, every pin on its planned edge and layer (placement checks pass)

Not checked here: the grid's via spacing against the DRC deck, which waits for the first routed run.
