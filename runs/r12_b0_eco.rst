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
