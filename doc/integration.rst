Cavern-RF integration notes
===========================

Cavern-RF is one hardened block, ``cavern``, placed once in each processing block and so four times in each shader
core. The scheduler sits in a spine head at the west end, and a spine runs east from it between two mirrored rows of
four hardened lane slices (``rf_slice``). Slices 0 to 3 form the north row and slices 4 to 7 the south row, each row
numbered from west to east, and every slice holds eight register-file macros. The block is 723.168 x 149.040 um,
routes its signals on M1 to M7 and keeps M8 and M9 for power. What the ports and ring registers do is given in the
Cavern-RF interface. These notes add what the chip needs to place, clock, power, test and time the block.

Both steppings of both levels are signed off with the release bars (release 1.0, runs 20 to 23), on the clock
entry described below and with the slice's supply pins in pieces (section Power). Stepping B0 is built on the A0
layouts by metal-only changes, and its views differ from A0's only where the section Stepping B0 says. The 1 GHz
grade (release 1.1) and the low-power build (release 1.2) are B0 built again in the same outline and pins, each with
a section of its own below.

Outline and pins
----------------

Every signal pin stands on the west, north or south edge, and the east edge has none. The counts are from the routed
top at commit ``2cf169a``, where the outline was frozen at the locked die area.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
   * - west
     - M4
     - 417
     - decoder, release, stall, issue, resets, ring and scan
   * - north
     - M5
     - 4,209
     - ``clk``, and ``opd_data`` and ``wb_*`` of slices 0 to 3
   * - south
     - M5
     - 4,208
     - ``opd_data`` and ``wb_*`` of slices 4 to 7
   * - east
     - --
     - 0
     -

The west pins are 0.24 x 0.024 um, one every 0.336 um, grouped by interface from south to north:

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - y (um)
   * - ``dec_free``
     - 16
     - 1.692 to 6.732
   * - ``dec_op``
     - 96
     - 7.068 to 38.988
   * - ``dec_ready``, ``dec_valid``
     - 2
     - 39.324, 39.660
   * - ``sbr_reg``, ``sbr_valid``, ``sbr_warp``
     - 20
     - 39.996 to 46.380
   * - ``dsp_stall``
     - 1
     - 46.716
   * - ``iss_op``, ``iss_valid``, ``iss_warp``
     - 202
     - 47.052 to 114.588
   * - ``rst_n``
     - 1
     - 114.924
   * - ``ring_clk``, ``ring_in``, ``ring_in_valid``, ``ring_out``, ``ring_out_valid``, ``ring_rst_n``
     - 20
     - 115.260 to 121.644
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 59
     - 121.980 to 141.468

Each slice has 1,052 data pins (768 of ``opd_data`` and 284 of ``wb_*``) on the die edge that it faces, directly
outside its own pins, so a lane's pins lie within the x span of its slice. The spans are 56.160 to 214.704 um for
slices 0 and 4, and each further column is 169.344 um to the east. These pins are 0.024 x 0.24 um on M5.

``clk`` enters on the north edge at x = 389.052 um, on M5, above the channel between slices 1 and 2 (x = 384.048 to
394.848 um). The flow puts it at the mean of the eight slice clock pins, which face the spine, on the nearest M5
track. From there the clock reaches the spine in about 75 um, and a buffered trunk along the spine reaches every
slice clock pin through three buffers (the Cavern-RF plan, section Clock trees). The pin used to stand on the west
edge with the other control pins, where the whole spine lay in front of the far slices. The insertion delay was then
708 ps at SS, and the hold buffers that its window called for left setup 7.5 ps short on ``wb_warp`` (run 11). The
core's clock route must therefore come to the north edge over that channel. The figures below are from the release
runs on the frozen outline (run 20).

The core's load/store return bus may use M6 over each slice row. The abstract leaves M6 open in one band across
each row, 21.578 um high (y = 88.091 to 109.669 um in the north row and 39.371 to 60.949 um in the south row), from
x = 56.160 um to the slices' east edge at 722.736 um, the channels between slices included. Every other part of
M1 to M9 is closed over the whole block.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - function mode
     - shift mode
     - reaches
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - spine head, spine, every slice
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - ring master and ring nodes, in the spine only

The two clocks are asynchronous. The block's constraints time ``ring_clk``, and ``clk`` in shift mode, at 9.999 ns,
nine core periods, so that the timer finds a common period (plan, section Clocks and modes).

Both levels count their port budgets from the mean clock arrival at their own registers, which we call the reference
edge here. In run 20 the top's ``clk`` registers saw the clock 378.9 ps after a sharp edge at the pin at SS and
247.0 ps after it at FF (each register midway between its early and late arrival), and the slices' registers are
balanced to the same point. Sign-off drives ``clk`` through a modelled BUFx4, which puts the same registers at
401.5 ps and 255.2 ps, or 427.3 ps and 268.5 ps as late arrivals (``make clock_skew``). The core's tree must
therefore bring ``clk`` to the block's pin about 379 ps ahead of the core's own registers at SS and 247 ps ahead at
FF. Any difference is skew between the core's registers and the block's and comes out of the budgets below. The
block's Liberty views contain its own tree, so chip timing with them sees the insertion directly. The 5% derates
open a window of a tenth of the insertion at every port (41 ps at SS and 26 ps at FF), which the block's hold
repair covers.

.. list-table:: Budgets at the block's pins in function mode, from the reference edge
   :header-rows: 1

   * - ports
     - dir
     - clock
     - max (ps)
     - min (ps)
     - what the core must deliver
   * - ``dec_valid``, ``dec_op``
     - in
     - ``clk``
     - 500
     - 0
     - launched at the reference edge and at the pin within 500 ps
   * - ``sbr_*``, ``dsp_stall``, ``wb_*``
     - in
     - ``clk``
     - 555
     - 0
     - launched at the reference edge and at the pin within 555 ps
   * - ``dec_ready``, ``dec_free``
     - out
     - ``clk``
     - 610
     - 0
     - settled by the block 501 ps after the edge, which leaves the core 610 ps to its registers, setup included
   * - ``iss_*``, ``opd_data``
     - out
     - ``clk``
     - 610
     - 0
     - as ``dec_ready``
   * - ``scan_in[27:0]``, ``scan_out[27:0]``
     - in, out
     - ``clk``
     - 500, 610
     - 0
     - as the decoder ports
   * - ``scan_in[28]``, ``scan_out[28]``
     - in, out
     - ``ring_clk``
     - 500, 610
     - 0
     - as the decoder ports, on ``ring_clk``
   * - ``scan_en``
     - in
     - ``clk``
     - 0
     - 0
     - held constant in each mode, so only the flow times it
   * - ``ring_in``, ``ring_in_valid``
     - in
     - ``ring_clk``
     - 4,000
     - 0
     - at the pin within 4 ns
   * - ``ring_out``, ``ring_out_valid``
     - out
     - ``ring_clk``
     - 4,000
     - 0
     - captured within 4 ns of the pin
   * - ``rst_n``
     - in
     - none
     - 1,111
     - --
     - asserted asynchronously, with the block's paths to its reset synchronizer and ``dec_ready`` bounded
   * - ``ring_rst_n``
     - in
     - none
     - 4,000
     - --
     - asserted asynchronously, with the block's path to the ring's reset synchronizer bounded

In shift mode every ``clk`` and scan port has 4,000 ps each way and a minimum of 0. A minimum of 0 means that an
input may change at the reference edge but not before it, and that an output changes no earlier than that edge. In
run 20 the worst hold of the block, inputs included, was +13.3 ps at FF, and the worst output hold +46.1 ps
(``iss_op[42]`` at FF). The views assume a BUFx4 (``BUFx4_ASAP7_75t_R``) driving every input and 5 fF on every output, so the core
should drive each input with a buffer of at least that strength placed near the pin and keep each output's load
near 5 fF.

Power
-----

The block has one supply pair, VDD and VSS. Its power pins are the top's M9 straps, which run the full height of the
block (y = 0.531 to 148.509 um). The grid under them is as dense as the kit's rules allow (plan, section Power), and
the M7 straps reach down to the slices' own M6 straps.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of each rail (um)
     - straps
   * - M9 (pins)
     - vertical
     - 2
     - 6
     - 119 VDD, the first centred at x = 11.932 um, and 118 VSS, each 3 um east of a VDD strap
   * - M8
     - horizontal
     - 2
     - 6
     - 24 VDD, 25 VSS
   * - M7
     - vertical
     - 0.544
     - 2.16
     - 334 of each rail

The core feeds the M9 straps from bumps of its upper grid. Each rail has a bump every 50 um in both directions, the
ground bumps stand 25 um east of the supply bumps, and each bump lands on a pad about 16 um wide over two or three
straps of its rail. The top's drop analysis assumes the bumps below, which ``signoff/power_sources.tcl`` derives from
the grid's DEF. It takes each bump as points on every strap of its rail within 8 um of the bump, at the bump's height
and 5.33 um above and below it. A chip bump map that differs needs the top's drop analysis run again with its own
feed points.

.. list-table::
   :header-rows: 1

   * - rail
     - bumps
     - columns, x (um)
     - rows, y (um)
   * - VDD
     - 45
     - 15, at 11.932 + 50k
     - 3, at 24.520, 74.520 and 124.520
   * - VSS
     - 42
     - 14, at 36.932 + 50k
     - the same 3

The drops of the two levels add at a macro, so the 3% static limit for each rail is shared out. The top takes 2% from
the bumps to the slices' M6 straps and each slice 1% from there to its cells and macros.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - run
     - state
   * - top
     - 2%
     - 0.32%
     - 0.39%
     - 18
     - passes
   * - slice
     - 1%
     - 0.70%
     - 0.64%
     - 17
     - passes
   * - both added
     - 3%
     - 1.02%
     - 1.03%
     - 17 and 18
     - passes

The top's analysis draws each slice's current at the centre of each of the slice's supply pin shapes. The slice
writes each M6 supply strap as 29 pieces one M5 strap pitch long, so that its current enters the top's grid along
the strap, as its M5 straps load it; with one shape a strap the top read 3.59% and 3.67% (run 16, split by layer in
run 13). A chip-level analysis of the abstract should keep the pieces. The block drew 558.5 mW at the typical corner
in runs 16 and 20, 548.6 mW of it in the eight slices, and 558.5 mW in B0 (run 21). These power and drop figures are estimates, because
the macro model has no power data and each macro is counted at a fixed 3 mW.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring. Both are active low, asserted asynchronously and released
through a two-flop synchronizer on their own clock, so the chip needs no timing between a reset's release and the
clocks. The synchronizers are the only flops with an asynchronous clear. Both clocks must therefore run while a reset
is asserted, because the rest of the logic clears at clock edges. While neither reset is asserted either clock may
stop. With ``ring_clk`` stopped the scheduler keeps the ``CTRL`` and ``WARP_EN`` it last received. With ``clk``
stopped the ring answers reads, and frames that write are not allowed until ``clk`` runs again.

Both resets are asserted at power-up. The ring reset must end at least 16 ``ring_clk`` cycles before the core reset
ends, so that the scheduler's copy of ``WARP_EN`` holds its reset value when the first operation can be selected.

After power-up either reset may be asserted alone at any time. A core reset alone empties the input queue, warp
buffers, scoreboard, age matrix, latch tags and issue register, and clears the collision bits and issue counters.
The register file, ``CTRL`` and ``WARP_EN`` are kept, and the ring still answers with ``STATUS.CORE_RESET`` at 1.
``dec_ready`` is 0 from the moment ``rst_n`` falls, and the first transfer is taken two cycles after the first
``clk`` edge following its rise. A ring reset alone restores ``CTRL`` and ``WARP_EN``, clears the collision bits and
the counter snapshots, and drops every byte and frame in the ring while the core keeps issuing. A reply under way is
cut, and the host drops what it received of it. The cycle-by-cycle tables are in the Cavern-RF interface, section
Resets.

The execution and load/store pipes are not cleared by ``rst_n``, and nothing in a writeback or release tells the
block which side of a reset its operation was issued on. ``rst_n`` must stay low until those pipes have drained or
discarded every writeback and release of the operations issued before the reset, and none of them may arrive in or
after the cycle of the first ``clk`` edge after ``rst_n`` rises. A pulse too short to span a ``clk`` edge leaves no
time to drain, so the pipes must then discard that work at once. A late release would clear the pending bit of a new
writer of the same register, and a late writeback could overwrite the new result.

Ring
----

The ring carries configuration and status on ``ring_clk``. A frame of three bytes enters on ``ring_in`` with
``ring_in_valid``, passes the ring master and then a daisy chain of nine nodes in the spine, the scheduler's node 0
and one node for each slice (nodes 1 to 8), and returns to the master. The master sends a reply of three consecutive
bytes on ``ring_out`` with ``ring_out_valid`` within 16 ``ring_clk`` cycles of the frame's last byte. The slices
themselves run on ``clk`` alone, and their nodes pass status to and from them through two-flop synchronizers. Frames
and registers are given in the interface, section Ring.

The ring ports have 4 ns each way against ``ring_clk`` and a minimum of 0. A reply repeats the frame's header, and
for a write its data too. ``ring_out`` must therefore not drive another block's ``ring_in``, because that block would
take the reply for the same write and perform it again. Each block needs a link of its own to the host.

Test
----

``scan_en`` at 1 puts the scan flops of both clocks into shift and opens every clock gate. Shift runs at up to
100 MHz on both clocks. Neither sign-off mode covers capture at speed, so only slow capture is timed. The chains
come from the plan, section Scan, with lengths from run 3.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in a chain
   * - 0 to 23, chain 3s + c (c = 0, 1, 2) through slice s
     - ``clk``
     - 929 to 930
   * - 24 to 27, the top's own registers
     - ``clk``
     - 1,025 to 1,026
   * - 28
     - ``ring_clk``
     - 404

Each slice chain also passes one plain register in the spine head at each end, which adds two shift cycles. The
ASAP7 scan flop drives the chain from an inverted output, so whether a chain inverts depends on its length and the
inverters in it. The test program should take each chain's length and polarity from the stitched netlist, as the
project's scan shift simulation does. B0 adds no flop. In RTL simulation ``scan_out`` is 0.

Stepping B0
-----------

B0 is A0 with two changes made in metal only (the plan, section Respin B0, and Cavern-RF spare cells and stepping
B0). The figures are from run 20.

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - B0
   * - ``CTRL.FORCE_SINGLE``
     - stored and read back, no effect
     - masks the second pick, within four ``clk`` cycles of the reply to its write
   * - reuse latches of a stalled bundle
     - reloaded with the same data in every stalled cycle
     - not reloaded
   * - slice layout
     - --
     - 12 spare NOR2 and 12 spare NAND2, a pair at each reuse-latch clock gate, and 43 nets routed again
   * - top layout
     - --
     - a spare NOR2 and INVx2 beside the second grant's hold, and 5 nets routed again

Everything else stays as in A0. B0 adds, removes, moves and resizes no cell, every layer below M1 matches A0 by XOR,
and the outline, pins, pin order and clock tree are A0's. The B0 slice's abstract and Liberty views have the A0
views' 1,146 pins and 2,290 arcs. With ``FORCE_SINGLE`` clear both steppings give the same values at every port,
since the latch change shows only inside the slices. Nothing in the ring tells the steppings apart. Software that
needs to know can set ``FORCE_SINGLE`` and see whether ``DUAL_COUNT`` still grows while pairs that fit are issued.

Timing moved little: the paths through the new gates keep more than 230 ps of setup at SS and 100 ps of hold at FF,
and the slice's sign-off setup and hold changed by under 1 ps (runs 20 and 21). The top's reach to a complete spare group grew to 24.98 um, just
inside the 25 um target (Cavern-RF design review, row B1).

The chip takes one stepping at a time. Both steppings use the same cell names (``cavern``, ``rf_slice`` and the
macro) in every view, so a chip library must hold either the A0 set or the B0 set, and a top's GDS must contain the
slice of its own stepping, as the hand-off makes it. Because the pins and the outline are equal, the chip's floorplan
and routing stay as they are when the stepping changes, and only the views are exchanged.

1 GHz grade
-----------

The 1 GHz grade is stepping B0 built again for a 1.000 ns ``clk`` (plan, section 1 GHz grade). Its function, outline,
pins, pin order, power pins, bump plan and macros are B0's, so a chip can take either grade into the same floorplan
and only the views change. Its views come from ``make handoff`` (``build/handoff/LEVEL_1ghz``) with the same files as
the other sets, and the cell names are the same, so a chip library holds one grade at a time.

.. list-table:: What differs from the 900 MHz B0
   :header-rows: 1

   * - item
     - 900 MHz (release 1.0)
     - 1 GHz grade
   * - ``clk`` in function mode
     - 1.111 ns
     - 1.000 ns
   * - ``clk`` in shift mode and ``ring_clk``
     - 10 ns, timed at 9.999 ns
     - 10 ns, timed at 10 ns
   * - input budget, ``dec_valid``, ``dec_op``, ``scan_in``
     - 500 ps
     - 450 ps
   * - input budget, ``sbr_*``, ``dsp_stall``, ``wb_*``
     - 555 ps
     - 500 ps
   * - output budget, ``dec_ready``, ``dec_free``, ``iss_*``, ``opd_data``, ``scan_out``
     - 610 ps
     - 549 ps
   * - bound on ``rst_n`` to its synchronizer and ``dec_ready``
     - 1,111 ps
     - 1,000 ps
   * - mean clock arrival at the top's registers from a sharp edge at ``clk``, SS, TT and FF (latency files)
     - 378.9, 294.6 and 247.0 ps
     - 316.4, 251.6 and 217.1 ps
   * - top clock skew at SS and FF (``make clock_skew``)
     - 33.4 and 48.0 ps
     - 32.0 and 30.9 ps
   * - SLVT share of the top's and the slice's cells
     - 6.3% and 0.2%
     - 12.1% and 2.2%
   * - power on the workload at TT
     - 558.5 mW
     - 597.0 mW, of which 73.4 mW in each slice

The budgets are the 900 MHz ones scaled to the period and count from the same reference edge, the mean arrival at
the top's registers. The core's tree must therefore bring ``clk`` to the block's pin 316 ps ahead of the core's own
registers at SS and 217 ps ahead at FF, about 60 ps and 30 ps less than for release 1.0, because the grade's trunk
and local trees are shorter. With the SDC's BUFx4 on ``clk``, as sign-off and ``make clock_skew`` take it, the
top's registers see the clock at 376.2 ps (SS) and 243.3 ps (FF) as late arrivals. Ring ports keep 4 ns, and shift
mode keeps 4 ns on every port. Drivers and loads are as for 900 MHz.

A core that runs its neighbours at 1 GHz must deliver each input within the budget above after the reference edge
and capture each output 549 ps before the next. The windows that the derates open at the ports are a tenth of the
insertion, about 38 ps at SS and 24 ps at FF, which the block's hold repair covers. The top's clock skew is 32.0 ps
at SS and 30.9 ps at FF, and the west half of its trunk reaches the slices about 16 ps after the east half at SS
and 15 ps at FF (late arrival at the slice clock pins), against 25 ps and 18 ps in release 1.0 (plan, section Clock
trees of the grade).

Low-power build
---------------

The low-power build is stepping B0 at 900 MHz with one clock gate for each register-file macro (plan, section
Low-power build). Its function, outline, pins, pin order, power pins, bump plan, macros and port budgets at the die
pins are B0's, so a chip takes it into the same floorplan as release 1.0 and only the views change. ``make handoff``
writes its views in ``build/handoff/rf_slice_lp`` and ``build/handoff/cavern_lp``, with the same files as the other
sets. The cell names are the same as in the other sets, so a chip library holds one of them at a time.

Each macro's clock is gated by its read or write enable, with the test enable on ``scan_en``, so nothing changes for
the chip's test: in ``shift`` every macro is clocked as in release 1.0. The gates sit inside the slice, behind its
one ``clk`` pin, so the chip's clock tree sees no new sink.

.. list-table:: Power on the workload at TT, by group (mW)
   :header-rows: 1

   * - group
     - release 1.0, a slice
     - low-power build, a slice
     - release 1.0, the top's own cells
     - low-power build, the top's own cells
   * - clock tree
     - 0.97
     - 0.87
     - 1.68
     - 1.84
   * - sequential
     - 1.65
     - 1.66
     - 3.46
     - 3.48
   * - combinational
     - 1.89
     - 1.83
     - 4.73
     - 3.86
   * - macros, with the fixed 3 mW each
     - 64.07
     - 39.79
     -
     -
   * - total
     - 68.58
     - 44.14
     - 9.86
     - 9.19
   * - block, the top's own cells and eight slices
     - 558.5
     - 362.3
     -
     -

Of the slice's 44.14 mW, 16.85 mW is internal power, 2.25 mW switching and 1.04 mW leakage, besides the macros'
fixed 24 mW, which the limits count for the drop analysis and which no gating changes. The macros are clocked in the
37% of the workload's cycles in which they read or write. A workload with more accesses draws more: each point of
that share is worth about 0.39 mW a slice, and a slice whose macros were all clocked every cycle would draw about
68 mW again. The 3 mW a macro counted for the static drop stays, so the drop figures do not move.

.. list-table:: What differs from release 1.0's B0
   :header-rows: 1

   * - item
     - release 1.0
     - low-power build
   * - mean clock arrival at the top's registers from a sharp edge at ``clk``, SS, TT and FF (latency files)
     - 378.9, 294.6 and 247.0 ps
     - 329.9, 264.8 and 230.5 ps
   * - the slice's mean register latency behind its ``clk`` pin, SS, TT and FF
     - 167.5, 122.7 and 97.5 ps
     - 163.7, 119.4 and 94.8 ps
   * - top clock skew at SS and FF (``make clock_skew``)
     - 33.4 and 48.0 ps
     - 48.8 and 43.8 ps
   * - west minus east slice clock pins at SS and FF, late arrival
     - 25 and 18 ps
     - 1.6 and 1.4 ps
   * - SLVT share of the top's and the slice's cells, routed
     - 6.3% and 0.2%
     - 8.4% and 0.3%
   * - the top's own cells and their area
     - 52,841 cells, 5,995 um2
     - 38,554 cells, 4,877 um2

The budgets at the die pins, the drivers and loads, the ring and shift-mode budgets and the reference edge (the mean
arrival at the top's registers) are release 1.0's. The build's top takes the 1 GHz grade's tree, whose insertion is
shorter, so the core's tree must bring ``clk`` to the block's pin 330 ps ahead of the core's own registers at SS and
231 ps ahead at FF, about 49 ps and 17 ps less than for release 1.0. Taken as late arrivals with the SDC's BUFx4 on
``clk``, the top's registers see the clock at 387.3 ps (SS) and 255.4 ps (FF) (``make GRADE=lp clock_skew``).

ECO scripts
-----------

B0 is a stage of its own, ``flow/b0_eco.tcl``, run on each level's routed A0 database. The B0 RTL is kept as a patch
on the frozen RTL (``eco/b0.patch``), and ``eco/b0.mk`` holds the targets. The stage works in four steps:

1. It finds its cells by name and connection (at the slice the reuse-latch clock gates and the stage-B stall flop,
   at the top ``hold1_q`` and the synchronized ``force_single``). No cell or net number is written into it.
2. For every new gate it picks a free spare NOR2, NAND2 or INVx2 by a least-cost assignment over distance, leaving
   each group one free gate of each kind where it can. It stops and adds no cell when a gate has no spare within 25 um or a change would need more than 30
   gates.
3. It rewires the spares and routes only the touched nets again, while every other routed net is held fixed.
4. It compares every cell and net with A0, fails on any cell that differs, any untouched net that moved or any
   router violation, and reports timing through the new gates.

The A0 flow has an ECO stage of its own, which adds hold buffers to the routed top. It belongs to A0 and is not part
of the respin.

To replay B0 on a new A0, build A0 with ``make top`` and then run ``make b0``, which makes the slice's B0 first,
since the top's B0 is timed and merged with it. Then check both levels with ``make LEVEL=rf_slice equiv_b0`` and
``make LEVEL=cavern equiv_b0`` (each B0 netlist against the B0 RTL), ``make xor_base`` (layers below M1),
``make view_pins`` (the slice views against A0's), ``make b0_sim_netlist`` on the two routed B0 netlists (see
Stepping B0, section Netlists), ``make spare_map`` and the sign-off runs of both B0 levels, which compare each level
with its A0 database. ``make signoff`` runs this whole sequence for both steppings. The patch is applied without
fuzz, so an RTL change under its lines makes it fail instead of landing in the wrong place.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - A0, ``make handoff``
     - B0, ``make handoff_b0``
   * - folder, for each level
     - ``build/handoff/LEVEL``
     - ``build/handoff/LEVEL_b0``
   * - routed database and DEF
     - ``LEVEL.odb``, ``LEVEL.def``
     - the same
   * - GDS, the top's with its slices merged in
     - ``LEVEL.gds``
     - the same
   * - abstract
     - ``LEVEL.lef``
     - the same
   * - Liberty at SS, TT and FF (estimates)
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - the same
   * - mean clock arrival at the level's registers, ps, one file a corner
     - ``LEVEL_ss.latency``, ``LEVEL_tt.latency``, ``LEVEL_ff.latency``
     - the same
   * - netlist
     - ``LEVEL.v``
     - the same
   * - parasitics
     - ``LEVEL.spef``
     - the same
   * - constraints, written out flat for each mode
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the same

The 1 GHz grade's and the low-power build's sets, which ``make handoff`` writes after A0's, hold the same files in
``build/handoff/LEVEL_1ghz`` and ``build/handoff/LEVEL_lp``.

The Liberty views are estimates at every corner. The register-file macro has only a typical model, which serves at
SS and FF as well (the slice widens its derate on the macro to 10% each way), and the top's views time the slices
through the slice's own Liberty and abstract. The flat timing of both netlists, which checks that abstraction, gave
+35.9 ps of setup at SS and +12.4 ps of hold at FF for A0 (run 20) and +35.8 ps and +12.4 ps for B0 (run 21). The
views, their SPEF and the top's hold ECO share one extraction with the kit's via resistances, and ``make
view_check`` finds the slice views within 0.41 ps of the slice netlist on every port path at SS and FF. Each view
is written in a session of its own corner. The macro has no layout in the kit, so every GDS holds
``fakeregfile_128x64`` as an empty cell of that name, and the chip's GDS must supply it.

The constraint files are written from each level's routed database, with the port budgets counted from a register
of the routed tree, so they need nothing but a timer. The latency files give the mean clock arrival at the level's registers,
each register taken midway between its early and late arrival as for the port budgets, counted from an ideal edge
at the ``clk`` pin (the top: 378.9 ps at SS and 247.0 ps at FF). The views are written without the SDC's driving
cell, a BUFx4 at every input, because the timing model would count it into every arc from the clock port. Sign-off
and ``make clock_skew`` keep that BUFx4 on ``clk``, which adds 22.6 ps at SS and 8.2 ps at FF to the top's mean
(401.5 ps and 255.2 ps midway, the late 427.3 ps and 268.5 ps of section Clocks and port budgets). With the driving
cell left out, ``make clock_skew``'s script gives 378.9 ps at SS on sign-off's parasitics of run 20, the latency
file's figure. A chip's tree should therefore bring ``clk`` to the pin the latency file's time ahead of the core's
registers, with an edge as sharp as it can make.

Both hand-off targets were run end to end on the build of run 20 (A0 in the clean checkout, 2.5 minutes with the
views already built, and A0 and B0 in the working build), and the A0 netlists, DEF files, Liberty views, latency
files and constraints are the same byte for byte in both builds.
