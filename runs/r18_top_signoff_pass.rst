Run 18: the top signs off
=========================

Commit ``ef0dafd``, built from a clean grid stage of the slice on (``make top``) with the slice of run 17, whose
supply straps are written as pin pieces, and judged by one whole ``signoff run signoff/cavern.toml --record`` in
88 minutes. The pending list was empty.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1963 s
     ir drop/VDD: 0.32271 % (at most 2), 2.26 mV at clkbuf_leaf_14_clock_0_local_out (216.918, 120.69)
     ir drop/VSS: 0.39329 % (at most 2), 2.75 mV at clkbuf_leaf_14_clock_0_local_out (216.918, 120.42)
   PASS  drc          3 of 3 items passed, 3338 s
   PASS  clocks       16 of 16 items passed, 5257 s
   figures: ... power_mw=558.49 period_ns=1.111 setup_slack_ns=0.043101 hold_slack_ns=0.013339 ...
   SIGNOFF PASS cavern: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The static drop fell from 3.59% and 3.67% (run 16) to 0.32% and 0.39%, against the top's 2%. With the slice's 0.70%
and 0.64% (run 17) each rail adds to about 1.0% against the 3% of the specification. The top's worst node is now
one of its own clock buffers, not a slice. The metal of both levels is that of run 16; only the slice's pin shapes
changed, so the top's grid makes one narrower V6 array where an M7 strap crosses a joint of two pieces (848 of 9,296
arrays, 3% of the V6 cuts onto the slices), and DRC and LVS pass with it. Timing and the other figures equal run 16,
so ``runs/signoff.csv`` is unchanged.

The report's main lines are in ``runs/reports/cavern_signoff_run18.txt``. On the sign-off outputs of runs 17 and
18, flat timing of both netlists gives the figures of run 16 in both modes (setup +35.9 ps at SS, hold +23.9 ps at
SS and +12.4 ps at FF), and ``make clock_skew`` gives a mean arrival of 427.3 ps at SS and 268.5 ps at FF with skew
33.4 and 48.0 ps at the top.
