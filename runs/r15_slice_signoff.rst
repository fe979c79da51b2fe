Run 15: the slice signed off again on a new machine
===================================================

Commit ``882afb9`` (the slice's flow files as at ``88a442f``), built from a clean folder with ``make slice`` and
judged by one whole ``signoff run signoff/rf_slice.toml --record`` in 18 minutes. Nothing in the slice's design
changed since run 10. Its clock-tree script changed only in the top's part, and the slice's tree stage gave the same
database, so every later stage was kept. The views are now timed on sign-off's extraction (run 14).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 254 s
   PASS  ir           2 of 2 items passed, 1081 s
   PASS  power        3 of 3 items passed, 1022 s
   figures: ... power_mw=68.579 period_ns=1.111 setup_slack_ns=0.071005 hold_slack_ns=0.008014
   SIGNOFF PASS rf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures equal those of run 10 in ``runs/signoff.csv``, so the record is unchanged. Worst hold is +8.0 ps at FF
on ``wb_data`` into the writeback register, and the static drop is 0.70% on VDD and 0.64% on VSS against the slice's
1%. The report's main lines are in ``runs/reports/rf_slice_signoff_run15.txt``.
