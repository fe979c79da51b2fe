Run 5: whole sign-off of the slice
==================================

Commit ``e205b0b`` for the layout, sign-off run with ``--record``. The slice built in run 4 passed
every check of the sign-off command at its level, so ``rf_slice`` is signed off on that GDS. The
figures went into ``runs/signoff.csv``, and the report's summary lines are in
``runs/reports/rf_slice_signoff_run5.txt``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 399 s
   PASS  clocks       10 of 10 items passed, 995 s
   PASS  drc          3 of 3 items passed, 1441 s
   PASS  gatesim      20 of 20 items passed, 1446 s
   PASS  ir           2 of 2 items passed, 1796 s
   SIGNOFF PASS rf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (worst of modes and corners)
     - +97.1 ps
   * - hold slack
     - +8.2 ps
   * - IR drop
     - 0.69% (VDD), 0.63% (VSS), limit 1%
   * - power (workload run, TT)
     - 68.6 mW, of which 24 mW are the macros' 3 mW each
   * - synthesized cells
     - 12,199
   * - die
     - 10,274 um2 (158.544 x 64.800 um)

Things this run does not cover: ASAP7 has no LVS deck, so ``lvs`` traced metal and vias to the
cells' pins and extracted no device. The DRC deck ran on 36 of the die's windows, and 17,219
markers in 13 rules that stock blocks also break were not judged. The macro has a typical timing
view only, so paths through it are estimates with a 10% derate, and its power is the 3 mW that
the specification counts.
