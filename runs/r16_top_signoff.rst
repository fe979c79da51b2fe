Run 16: the top's whole sign-off run on the clock trunk
=======================================================

Commit ``2cf169a``, built from a clean folder (``make top``) on the slice of run 15, and judged by one whole
``signoff run signoff/cavern.toml --record`` in 76 minutes. It is the trunk of run 14 on the frozen outline
(723.168 x 149.040 um, ``clk`` at x = 389.052 um on the north edge).

.. code-block:: text

   PASS  slack        42 of 42 items passed, 584 s
   PASS  clocks       16 of 16 items passed, 4523 s
   PASS  drc          3 of 3 items passed, 2721 s
   OPEN  ir           0 of 2 items passed, 1628 s
     ir drop/VDD: 3.5931 % (at most 2), 25.2 mV at u_slice4 (135.432, 32.043)
     ir drop/VSS: 3.6743 % (at most 2), 25.7 mV at u_slice1 (304.776, 116.613)
   figures: ... power_mw=558.49 period_ns=1.111 setup_slack_ns=0.043101 hold_slack_ns=0.013339 ...
   SIGNOFF OPEN cavern (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every check but ``ir`` passes, the timing audit and DRC among them, and the top's figures are now in
``runs/signoff.csv``. Setup is +43.1 ps at SS (select loop) and hold +13.3 ps. The port registers lie within 20 ps
(SS) and 28 ps (FF) of the mean arrival, against 55.6 ps, and the worst clock-pin slew at TT is 29.8 ps. The static
drop is that of run 9 on the same grid: the clock trunk moved only the top's own 9.9 mW, and the slices draw the
other 548.6 mW. It stays in the pending list. The report's main lines are in
``runs/reports/cavern_signoff_run16.txt``.

Own checks on this layout: flat timing of both netlists (func and shift) gives setup +35.9 ps at SS and hold
+23.9 ps at SS and +12.4 ps at FF, counted from the top's reference registers; ``make clock_skew`` gives a mean
arrival of 427.3 ps at SS and 268.5 ps at FF (late), skew 33.4 and 48.0 ps; ``check_floorplan`` passes 9 of 9
(spares 2.38% of the cell area, reach 19.6 um; SLVT 6.8% of the cells). The routed top holds 52,841 cells, 6.3% of
them SLVT.

.. image:: ../doc/images/cavern_final.png
   :alt: routed top level of run 16
