Cavern-RF spare cells and stepping B0
=====================================

Each level carries groups of spare cells on a grid of at most 25 um pitch, placed after global placement with their
inputs tied low and ``dont_touch`` set (the Cavern-RF plan, section Spare cells). A slice group holds three NAND2, three
NOR2, two inverters, two muxes, three scan flops and a pair of ties. A top group holds one of each, since its grid alone
already gives the planned share of the cell area. The reach of a level is the largest distance
from any point of its core outside the macros and slices to the farthest cell of the nearest complete group, measured
on a 1 um grid. A group is complete while one cell of every kind in it is still free.

Stepping B0 uses these spares for its two changes. Both are scripts on the routed A0 database of their level, so every
cell keeps its A0 place and only metal and vias change.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - level
     - spare gates
     - new logic
   * - stalled bundles no longer reload the reuse latches
     - ``rf_slice``
     - 12 NOR2, one per reuse-latch clock gate
     - ``ENA = NOR2(NOT lat_ld, stall_b)``
   * - ``CTRL.FORCE_SINGLE`` masks the second pick
     - ``cavern``
     - one NOR2 and one inverter
     - ``hold1 = NOT NOR2(hold1_q, force_single)``

In A0 each clock gate's enable is driven by an inverter whose input carries ``NOT lat_ld``. For two gates that input
is the QN net of the latch-load flop. For the other ten it is the end of an inverter pair that repair put on the
wire of some 60 um from the latch-load flops near the west edge to the gates. The NOR2 takes the place of the last inverter and
joins the stage-B stall bit, which is the output of the inverter on the ``stall_b`` flop's QN. The old inverter stays
where it is with its output open, so the pair keeps its delay.

At the top, the kept net ``hold1_q`` (the output of the inverter on the hold flop's QN) and the synchronized
``force_single`` meet in the NOR2, and the spare inverter drives every former load of ``hold1_q``. Both changes are
found by query on each new A0 database, by the cells' names and their connections, and no net or cell number is written
into the script.

Choice of spares
----------------

A free spare is a NOR2 or an INVx2 of a group whose output is open. The INVx1 of each group belongs to a mux and is not
counted. For every gate of a change we take the free spare with the smallest summed distance to the pins that it joins,
nearest pairs first. Two rules bound the choice:

* The spare must lie within 25 um of the pin it drives. A change with a gate that has no such spare stops the stage and
  reports how many gates are missing. No cell is ever added in its place.
* A first pass leaves every group one free gate of each kind. Only gates that find nothing in that pass may take the
  last NOR2 or inverter of a group.

A change may use at most 30 spare gates. The slice uses 12 and the top 2.

Routing
-------

The nets whose pins changed lose their wires and are routed again: the enable, the ``NOT lat_ld`` input and the stall
net of each slice gate, the ``hold1_q``, ``force_single`` and two new nets at the top, and the tie net of every group
that gave a spare. The detailed router otherwise moves neighbouring wires aside to make room, which the first trial did
to 11 nets of the slice. Every other routed net is therefore held as ``FIXED`` while the touched nets route, and gets
its own wire type back afterwards. The stage then compares every cell's master, place and orientation and every net's
wires with A0, and fails on any cell that differs. It reports the nets whose wires changed, which must be exactly the
touched ones.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - what must hold
   * - equivalence
     - ``equiv_b0``
     - each B0 netlist equals the B0 RTL, through the synthesized B0 RTL
   * - base layers
     - ``xor_base``
     - every GDS layer below M1 of each B0 level equals A0 by XOR
   * - slice views
     - ``view_pins``
     - the B0 slice abstract and its Liberty at SS, TT and FF have A0's pins, directions and arcs
   * - reach
     - ``b0_reach_case``
     - with the reach narrowed to 5 um the stage refuses the slice change and names the count

``equiv_b0_case``, ``xor_base_case`` and ``view_pins_case`` show each check failing on a bad input: the A0 layout
against the B0 RTL, a slice with one inverter moved by a site, and an abstract without ``scan_en``. Sign-off of B0
compares each level with its A0 database in its ``[frozen]`` table, which also counts the rerouted nets.

Spare maps
----------

The tables and pictures below are made by ``make spare_map`` from the B0 databases. A group used by B0 is drawn orange
while it is still complete and red once it is not, and a blue line joins each spare that B0 uses to the pin that it
drives.

.. include:: spare_map_rf_slice.rst

.. include:: spare_map_cavern.rst

The top's reach to complete groups rises from 19.9 um in A0 to 25.3 um in B0, 0.3 um over the 25 um target, in the
spine head at (39.9, 62.0). Every top group has one NOR2, so the group that gives it is no longer complete. The three
groups within reach of the hold gate would leave holes of 25.3, 25.4 and 28.2 um, and the nearest one was taken.
