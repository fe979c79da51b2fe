Cavern-RF integration notes
===========================

Cavern-RF is delivered as one hardened block, ``cavern``, that contains eight placed copies of the lane slice
``rf_slice``. The shader core instantiates it four times per processing block. These notes give what the core needs
beyond the port list of the Cavern-RF interface.

Outline and pins
----------------

The block is 723.168 x 149.040 um (run 9) and uses M1 to M7 for signals. M8 and M9 carry
power only. The clock pin ``clk`` stands on the north edge at x = 389.052 um, on M5, over the channel between slices
1 and 2. There the clock reaches the spine in 75 um and every slice within half the die's width, where a pin on the
west edge put the whole spine's length in front of the far slices (plan, section Clock trees). The decoder,
release, stall, issue, reset, ring and scan pins are on the west edge. The writeback and operand
pins of each slice stand on the north edge (slices 0 to 3, west to east) or the south edge (slices 4 to 7), directly
above the lanes they serve, on M5. The load/store return bus of the core may use one M6 band over each slice row, a
third of the slice height wide over the macros; the block keeps M6 clear there and over the channels between slices.

Clocks and resets
-----------------

``clk`` runs at 1.111 ns and ``ring_clk`` at 10 ns, asynchronous to each other. Port budgets count from the mean
clock arrival at the block's registers, about 414 ps at SS and 256 ps at FF from the ``clk`` pin (run 14), so the
core's clock tree must deliver ``clk`` to the block pin that much ahead of the core's own registers, as the block's
timing view states. Both resets are asserted asynchronously and released synchronously inside
the block. At power-up the ring reset must end at least 16 ``ring_clk`` cycles before the core reset ends. A reset
of either domain alone is allowed at any time and behaves as the interface's reset tables state.

The execution pipes must raise ``dsp_stall`` four cycles before they can take no more operands, and release a
register no earlier than the last slice's writeback of it. ``rst_n`` must stay low until the pipes have drained or
discarded every writeback and release of work issued before the reset. The decoder chooses each cycle's operation
from the previous cycle's ``dec_free``, under the rule in the interface, section Input queue.

Power
-----

The block has one supply pair, VDD and VSS, at 0.63 V at the slow corner. The core's upper grid feeds the block's M9
straps through bumps 50 um apart for each rail, each landing on a pad about 16 um wide over the straps of its
rail (the plan, section Power). The block draws about 0.56 W at the typical corner (run 9). The 3% static drop is shared as 2% in the top level and 1% inside each
slice, with each of the 64 macros counted at 3 mW.

Test
----

``scan_en`` high selects shift at up to 100 MHz on both clocks. There are 29 chains: chain ``3s + c`` runs through
slice s and passes one register at each end in the spine head, chains 24 to 27 hold the top's ``clk`` registers and
chain 28 its ``ring_clk`` registers. Every chain holds at most 1,500 flops, and the ASAP7 scan flops invert, so a
chain's parity follows its length. Clock gates open while ``scan_en`` is high.

Views
-----

Each level's hand-off views are its GDS, abstract LEF, Liberty at the slow, typical and fast corners, netlist, SPEF
and SDC. The slice's views are also what the top level is built and timed with.
