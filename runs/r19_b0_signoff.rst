Run 19: stepping B0 on the A0 of runs 17 and 18
===============================================

Commit ``0dc356d`` (the B0 stage with the slew repair of run 12) on the A0 layouts of runs 17 and 18: ``make
LEVEL=rf_slice b0_level`` and ``make LEVEL=cavern b0_level``. The B0 slice was judged by one whole ``signoff run
signoff/rf_slice_b0.toml --record`` in 14 minutes. The B0 top had no time for a whole run in this session, so it ran
every check but the timing audit (clocks, sdc, constrained, exceptions), power, the drop analysis and the function
checks that its RTL shares with A0 (``--only`` with 18 checks, 54 minutes, beside run 18).

B0 slice
--------

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  electrical   13 of 13 items passed
     electrical slew/func/SS: 0 pins over; worst hold3293/Y 0.2609 ns (at most 0.32)
   PASS  ir           2 of 2 items passed
     ir drop/VDD: 0.69629 % (at most 1), 4.87 mV at rebuffer648 (57.078, 25.65)
   figures: ... power_mw=68.577 period_ns=1.111 setup_slack_ns=0.070185 hold_slack_ns=0.008358 ...
   SIGNOFF PASS rf_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The slew miss of the first B0 slice (15 NOR2 inputs at up to 0.41 ns, run 12) is gone: each enable keeps its A0 wire
and a spare NAND2 inverts it beside its NOR2. The goals hold: no cell added, removed, moved or resized. The figures
are now in ``runs/signoff.csv``. Five mutants of the B0 RTL survive, within the bars. Four hold the new stall term of
a latch enable at a constant, which no port can show, because A0 and B0 give the same values at every port. The
latch clock-gate probe of ``make b0_bench`` and ``make b0_sim_netlist`` sees each enable and fails on A0 where B0 is
expected. The fifth inverts a bit of ``operand_load_a``'s reset value, which the first load overwrites.

B0 top
------

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 832 s
   PASS  slack        (setup +43.1 ps, hold +13.3 ps)
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed (cells added, removed, moved, resized: 0)
   SIGNOFF PARTIAL cavern_b0 (not signed off): 18 passed; not run: lock, design, coverage, mutants, size, antenna,
   power, ir, clocks, sdc, constrained, exceptions, rebuilt, levels, faults, record

Not run for the B0 top: its whole run, which the timing audit makes 76 to 88 minutes long, and with it power and
the drop analysis, which need the B0 slice's whole run first (now made). Its figures are therefore not recorded.
The report lines are in ``runs/reports/rf_slice_b0_signoff_run19.txt`` and ``runs/reports/cavern_b0_signoff_run19.txt``.
