Run 12: stepping B0 as a metal-only ECO on both levels
======================================================

Commit ``8f8b9a4``. The B0 stage ran on the A0 databases in the build folder: the slice of commit ``f1d1350``, and a
top rebuilt at 10:48 from a working copy of the clock-tree change that later landed as ``0a2a49f``. Both levels will
move when the top is rebuilt, and the stage finds every cell again by query on each new A0. The B0 RTL is the patch of
commit ``70b617c``. Made were ``make b0_level`` for both levels, ``equiv_b0``, ``xor_base``, ``view_pins``,
``spare_map``, the three cases and ``b0_reach_case``, and ``signoff run signoff/rf_slice_b0.toml --only frozen,equiv``.

Cause and fix
-------------

The first trial rewired the twelve slice spares and routed the touched nets again with their wires destroyed, as the
A0 hold ECO of the top does. The router came back clean, but it had also moved 11 nets that the change never touched,
whose wires lay beside the new ones. It treats routed wires as movable to make way, and ``dont_touch`` on those nets
changed nothing. The stage now sets every untouched routed net to ``FIXED`` for the detailed route and back to its own
wire type after it. The route then closes within four iterations, exactly the touched nets differ from A0 (31 in the
slice, 5 at the top, counted both by the stage and by sign-off's ``[frozen]``), and the stage fails if any other net
moves.

Each slice enable was driven by an inverter whose input carries ``NOT lat_ld``. For ten gates that input is the end
of an inverter pair on the wire of some 60 um from the latch-load flops, so the NOR2 takes the last inverter's place
and the pair keeps its delay.

.. code-block:: text

   spare gates used 12 (at most 30), worst reach 20.81 um (at most 25)
   cells added, removed, moved or resized 0
   nets routed again 31 of 31 touched
   other nets moved by the router 0
   router violations 0

   spare gates used 2 (at most 30), worst reach 6.54 um (at most 25)
   nets routed again 5 of 5 touched

Results
-------

Timing is the flow's own report on its extraction, in func mode. The top's A0 figures in this table were taken in the
stage's session, with the B0 slice views loaded.

.. list-table::
   :header-rows: 1

   * - figure
     - slice A0
     - slice B0
     - top A0
     - top B0
   * - setup at SS
     - +46.4 ps
     - +46.2 ps
     - +7.5 ps
     - +7.5 ps
   * - hold at FF
     - +7.7 ps
     - +7.5 ps
     - +10.0 ps
     - +10.0 ps
   * - setup at SS through the changed logic
     - +489.4 ps
     - +333.1 ps
     - +395.5 ps
     - +312.8 ps
   * - hold at FF through the changed logic
     - +125.5 ps
     - +139.5 ps
     - +33.3 ps
     - +33.5 ps
   * - spare gates used
     -
     - 12 NOR2
     -
     - NOR2 and INVx2
   * - nets routed again
     -
     - 31
     -
     - 5
   * - reach to complete groups
     - 21.5 um
     - 21.5 um
     - 19.9 um
     - 25.3 um
   * - stage run time
     -
     - 18 s
     -
     - 54 s

The changed logic is the twelve clock-gate enables in the slice and the paths from the ``hold1_q`` flop at the top.
The slice enables now meet setup through the stall net, which fans out to the twelve NOR2s. Both levels were proved
equal to the B0 RTL through the synthesized B0 RTL, the slice in 12 s and the top in about 2.5 minutes, and the A0
slice fails the same proof. Every GDS layer below M1 equals A0 by XOR at both levels (37 s and 3.6 minutes), and the
B0 slice abstract and its Liberty views at SS, TT and FF have A0's 1,146 pins and 2,290 arcs.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 86 s
   PASS  frozen       8 of 8 items passed, 103 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=31

The top's reach to complete groups is 0.3 um over the 25 um target after B0. Each top group has one NOR2, so the group
that gives it is no longer complete, and each of the three groups within reach of the hold gate would leave a hole of
25.3 um or more.

Not run
-------

No whole sign-off of either B0 level was made. The top's ``[frozen]`` and ``equiv`` checks were not run by sign-off,
only by the project's own proof and XOR. The B0 benches, gate simulation, timing, DRC and LVS of the B0 layouts are
still to come, and ``view_pins`` compared the B0 views against A0 views that were made before the views moved to
sign-off's extraction.

Slew repair of the slice change
-------------------------------

A later whole sign-off run of the B0 slice failed ``electrical`` at SS in both modes:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 15 pins over; worst spare_g018_nor2_0/A 0.4096 ns (at most 0.32), spare_g011_nor2_1/A 0.4011 ns (at most 0.32)
         fail slew/shift/SS: same

The 15 pins lie on five ``NOT lat_ld`` nets, not on the stall net. Each NOR2 took ``NOT lat_ld`` from the input of
the enable's driver, and that point lies at the west edge or halfway along the way to the gates, on nets that repair
had sized for one hop. The branch to a NOR2 beyond the gate more than doubled them. For example, the QN net of
``latch_load[0]`` grew from 25.9 um and 7.5 fF to 130.5 um and 24.5 fF, and its slew at SS rose from 0.127 to
0.401 ns. The stall net also grew, from 61.8 to 139.6 um, but its 0.241 ns stayed under the limit.

In the fix the A0 enable keeps its driver and its wire, which bring ``lat_ld`` to the gate, and ends at a spare NAND2
with both inputs tied to it. The NAND2 gives ``NOT lat_ld`` to a NOR2 of the same group, so the change now takes 24
spare gates of the 30 allowed. The five nets are back to their A0 wires. The greedy spare choice took all three NOR2 of
one group and, in a trial with the new pairs, put a NAND2 21 um from its NOR2, so the stage now assigns the gates of
each kind together at least cost, with the last gate of a group priced above any distance. A second trial counted only
the NOR2's distance to the enable pin and to the stall driver, and sent the latch 4 enable 15 um past its gate, to
0.277 ns at SS. The cost now counts the distance to the enable pin and to the enable's driver, which keeps the
``lat_ld`` wires near their A0 routes. The latch 4 enable still grew from 46 to 73 um, and the worst of the twelve is
0.217 ns at SS, against 0.207 ns in A0. The stage ran on the rebuilt A0 slice, whose metal is unchanged.

.. code-block:: text

   spare gates used 24 (at most 30), worst reach 23.11 um (at most 25)
   cells added, removed, moved or resized 0
   nets routed again 43 of 43 touched
   other nets moved by the router 0
   router violations 0

   PASS  frozen       8 of 8 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  electrical   13 of 13 items passed, 346 s
   PASS  slack        36 of 36 items passed, 347 s

Slew figures come from sign-off's reports and from the stage's timing on its own extraction. Slacks through the
changed logic are the stage's, in func mode, and the others are sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - B0 with 12 NOR2
     - B0 with NOR2 and NAND2
   * - pins over 0.32 ns of slew at SS
     - 15
     - 0
   * - worst slew at SS
     - 0.410 ns (``spare_g018_nor2_0/A``)
     - 0.261 ns (``hold3293/Y``, as in A0)
   * - worst slew at SS on a net of the change
     - 0.410 ns
     - 0.241 ns (the stall net)
   * - setup at SS
     - +70.6 ps
     - +70.2 ps
   * - hold at FF
     - +8.5 ps
     - +8.4 ps
   * - setup at SS through the changed logic
     - +333.1 ps
     - +346.7 ps
   * - hold at FF through the changed logic
     - +139.5 ps
     - +141.5 ps
   * - spare gates used
     - 12 NOR2
     - 12 NOR2, 12 NAND2
   * - groups left complete
     - 20 of 21
     - 21 of 21
   * - reach to complete groups
     - 21.5 um
     - 21.5 um
   * - nets routed again
     - 31
     - 43

The slice's layers below M1 still equal A0 by XOR, its views keep A0's 1,157 pins and 2,290 arcs, and the B0 netlist
bench passes under the B0 top RTL, with the latch gate probe on all 96 enables.

The top's change was checked the same way with ``--only electrical``, on the B0 top made before the A0 top was
rebuilt, and it passes. Its
worst slew at SS is on the change itself, 0.282 ns on ``spare_g065_nor2_0/B``, where the synchronized
``force_single`` crosses 78 um from an INVx1. That leaves 38 ps, and it was left as it is: each top group has one
inverter, so a repeater would cost a complete group. The stage on the rebuilt A0 top picks the same two spares. From
that B0 layout the spare map gives the top a reach of 24.98 um to complete groups, against 19.6 um in A0.

A whole sign-off run of either B0 level, the B0 top on the rebuilt A0 top, and the RTL and Verilator B0 benches were
not run again.
