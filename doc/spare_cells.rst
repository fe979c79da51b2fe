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
     - 12 NOR2 and 12 NAND2, a pair per reuse-latch clock gate
     - ``ENA = NOR2(NAND2(lat_ld, lat_ld), stall_b)``
   * - ``CTRL.FORCE_SINGLE`` masks the second pick
     - ``cavern``
     - one NOR2 and one inverter
     - ``hold1 = NOT NOR2(hold1_q, force_single)``

In A0 each clock gate's enable is driven by an inverter, so it carries ``lat_ld`` right up to the gate. For two gates
that inverter sits on the QN net of the latch-load flop near the west edge. For the other ten it is the end of an
inverter pair that repair put on the wire of some 60 um from the latch-load flops to the gates. In B0 the enable keeps
its driver and its A0 route and ends at a spare NAND2 whose two inputs are tied to it, which gives ``NOT lat_ld`` beside
the gate. A spare NOR2 of the same group joins that with the stage-B stall bit (the output of the inverter on the
``stall_b`` flop's QN) and drives the clock gate's enable pin over a new net.

The NAND2 is there because ``NOT lat_ld`` exists in A0 only far from the gates, on the input of each enable's driver.
A first version of the change took it from there, and the branch of 60 to 110 um that it added to nets that repair had
sized for one hop left five of them at 0.40 ns of slew at SS, against a limit of 0.32 ns. With the NAND2 those nets
keep their A0 wires.

At the top, the kept net ``hold1_q`` (the output of the inverter on the hold flop's QN) and the synchronized
``force_single`` meet in the NOR2, and the spare inverter drives every former load of ``hold1_q``. Both changes are
found by query on each new A0 database, by the cells' names and their connections, and no net or cell number is written
into the script.

Choice of spares
----------------

A free spare is a NAND2, a NOR2 or an INVx2 of a group whose output is open. The INVx1 of each group belongs to a mux
and is not counted. The gates of one kind in a change are assigned together, as a least-cost assignment, under two
rules:

* The spare must lie within 25 um of the pin it drives. A change with a gate that has no such spare stops the stage and
  reports how many gates are missing. No cell is ever added in its place.
* As many groups as possible keep one free gate of each kind. Taking the last NAND2, NOR2 or inverter of a group costs
  far more than any distance, so it happens only where no other assignment serves every gate.

Within those rules the choice takes the least summed distance from each spare to the pins that it joins. A slice NOR2
counts its distance to the clock gate's enable pin and to the enable's driver, so that the ``lat_ld`` wire makes the
smallest detour, and its NAND2 counts only the distance to the NOR2, which puts both in one group.

A change may use at most 30 spare gates. The slice uses 24 and the top 2.

Routing
-------

The nets whose pins changed lose their wires and are routed again: the A0 enable, the two new nets and the stall net
of each slice gate, the ``hold1_q``, ``force_single`` and two new nets at the top, and the tie net of every group that
gave a spare. The detailed router otherwise moves neighbouring wires aside to make room, which the first trial did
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

The top's reach to complete groups rises from 19.6 um in A0 to 24.98 um in B0, just inside the 25 um target, at
(39.9, 87.0) beside the group that gives the hold gate its spares. Every top group has one NOR2, so that group is no
longer complete. Of the three groups within reach of the hold gate, the nearest also leaves the smallest hole: the
other two would leave 25.2 and 28.4 um.
