Run 17: the slice with its supply pins in pieces
================================================

Commit ``ef0dafd``, built from a clean grid stage on (``make slice``) and judged by one whole
``signoff run signoff/rf_slice.toml --record`` in about 16 minutes. The slice's grid script now writes each M6
supply strap as 29 pin shapes one M5 strap pitch long (run 13). The metal is that of run 15.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 893 s
         note: static, with ideal supplies: VDD over its 232 pin shapes on M6; VSS over its 232 pin shapes on M6
   figures: ... power_mw=68.579 period_ns=1.111 setup_slack_ns=0.071005 hold_slack_ns=0.008014 ...
   SIGNOFF PASS rf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures equal those of runs 10 and 15, so ``runs/signoff.csv`` is unchanged. The slice's own drop is 0.70% on
VDD and 0.64% on VSS, as before, because its analysis feeds every pin shape as an ideal supply either way. The
report's main lines are in ``runs/reports/rf_slice_signoff_run17.txt``.
