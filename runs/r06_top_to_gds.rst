Run 6: the top to GDS
=====================

Commit ``eec3e25``. The top went through clock tree, routing, fill and the GDS merge with the
eight routed slices of run 4, in about seven minutes on 8 threads. It is not timing-closed.

Two faults were fixed on the way. The first official route of the top ended with 778 router
violations (518 M5 spacing, 174 end-of-line and 86 corner spacing), all at the die-edge ``opd_``
and ``wb_`` pins: each pin was 0.48 um deep and ended 33 nm from the grid's M5 via stack at
y = 0.513 um. The pins are now 0.24 um deep, and detailed routing ends with no violations. The
second was the sign-off audit of the top, which had not finished after an hour: the two clocks
had no common period (1.111 ns against 10 ns), so the timer expanded them over 11.11 us on every
path between them. ``ring_clk`` now runs at 9.999 ns, nine core periods, inside the
specification's 10 ns.

The routed top then read, in the flow's own report after detailed routing:

.. code-block:: text

   func mode
   ss setup wns -430.5 tns -2314.2 hold wns 23.9
   ff setup wns 6.0 tns 0.0 hold wns 6.2
   -430.5    6  u_slice0 -> opd_data[642]
   -211.2    5  u_slice0 -> opd_data[257]
   -122.6    1  wb_mask[4] -> u_slice0

Global routing left 768 tracks of overflow on 504 gcell edges. Every failing path runs between
slice 0 and its die pins. The operand outputs leave the slice from flops, and with a minimum
output delay of 0 ps counted from the top's mean clock arrival they need hold buffers wherever
a slice's registers are clocked ahead of that mean. The repair added them, with the port
buffers, in the spine and the spine head, the nearest free rows, so each operand crosses the
slice on M7 to its pin and back (the layout picture shows the vertical wires over slices 0 and
2). Placed cells rose from 34,900 to 55,686. A scratch trial of the same floorplan with the
views of the first routed slice (run 4, before its IR fix) ended at +34.0 ps with 45,463 cells, so the outcome hangs on where these
buffers land.

Fix for the next run: rows in the 2.16 um strips between the die edge and the slices, reserved
for the port and hold buffers of the pins above them, and a clock tree that brings each slice's
registers to the top's mean arrival, so that fewer hold buffers are needed.

Not checked in this run: IR drop and power of the top, flat timing (it needs the top's whole
sign-off run), and the top's own LEF view, which still closes M6 over the load/store bands.
