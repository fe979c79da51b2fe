Run 3: FORCE_SINGLE synchronizer kept through synthesis
=======================================================

Commit ``fa7e340``. The early sign-off check of the constraints found that the crossing entry for
the ``FORCE_SINGLE`` bit matched nothing: synthesis had removed the bit's two-flop synchronizer,
whose output has no load in stepping A0. The B0 change needs that synchronized bit beside the
second grant's hold gate, so the synthesis script now marks the synchronizer instance
dont_touch.

Resynthesis changed the top's netlist enough to move placement: the top now meets timing at
placement with +71.0 ps at SS, where run 2 had -13.1 ps. The worst paths are the ready vector's
next-state logic (18 to 20 cells) and the hit-discard path (29 cells, +79.0 ps). Both levels are
within the placement bar of -56 ps, and neither has had a clock tree yet.

.. code-block:: text

   func mode
   ss setup wns 71.0 tns 0.0 hold wns 18.8
   ff setup wns 274.0 tns 0.0 hold wns 3.1
   71.0   18  u_sched.release_warp_q[0][0]$_DFF_P_ -> u_sched.ready_q[9]$_SDFF_PP0_

Not checked in this run: clock trees, routing, IR drop, power and the whole sign-off.
