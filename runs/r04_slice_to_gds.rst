Run 4: the slice to GDS, and its IR drop
========================================

Commits ``5026d78`` (first try) and ``e205b0b``. The slice went through clock tree, global and
detailed routing, fill and the GDS merge in about two minutes on 8 threads. Global routing left
2 tracks of overflow on 2 gcell edges, and detailed routing ended with no violations.

The first sign-off run on it (``--only logic,timing,layout,decks,gatesim``) passed everything but
two checks:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1637 s
           fail drop/VDD: 1.0371 % (at most 1), 7.26 mV at rebuffer641 (56.862, 25.11)
           fail drop/VSS: 3.1124 % (at most 1), 21.8 mV at input1458 (2.025, 63.18)
   FAIL  gatesim      0 of 20 items passed, 1813 s
           fail synth/test=workload,seed=1: fails from ones: BENCH FAIL, after: ERROR cycle 12
           t=13.700ns port ring_out_valid during ring reset expected 0 seen 1

IR. Along the top row (y = 63.18 um) the VSS rail sat at 21.8 mV on both ends and fell to
8.5 mV only in the middle, so the rail reached the grid near its centre alone. The outward pins
on M5 reach 0.48 um into the die, and with a core margin of 0.54 um the top rail's via stacks up
to the M5 straps fell under the pins and were left out. The core margin is now 1.08 um on every
side. The VDD drop of 1.04% lay in the channel between two facing macro pairs, under the
load/store band, where only the 0.12 um M5 straps carry the current to M6 beyond the band. Those
straps are now 0.216 um (the next width the technology allows).

Gate-level simulation. From an all-ones start the ring's reset synchronizer sees no falling edge
on ``ring_rst_n``, so the reset clears it only at the first ``ring_clk`` edge and the output
register at the second. The testbench judged ``ring_out_valid`` at the first. It now skips that
edge, which is what "judge no output before reset has acted" asks. The design is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - IR drop VDD
     - 1.037%
     - 0.693%
   * - IR drop VSS
     - 3.112%
     - 0.635%
   * - setup slack, sign-off (SS)
     - +74.8 ps
     - +97.1 ps
   * - hold slack, sign-off
     - +9.2 ps
     - +8.2 ps
   * - placed cells
     - 16,174
     - 16,475

The "after" figures come from ``--only ir,slack`` on the rebuilt slice. The whole sign-off run
of the slice follows in run 5.
