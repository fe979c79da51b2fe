Run 27: the grade's sign-off target from a clean checkout
=========================================================

``make signoff_1ghz SIGNOFF_FLAGS=--release SIGNOFF_RECORD=cavern_1ghz`` on a fresh clone of commit ``2dbf2a6``,
with empty build and home folders, made beside the locked limits so that sign-off's ``lock`` check compared them
(1 hour 37 minutes, peak memory 14.4 GB). The slice's figures had been recorded in run 25, so the slice ran with the release bars. The top's had
not, so the top ran with ``--record`` and wrote them, and its run with the release bars is still to be made. Last
line: "make signoff_1ghz: failed steps: make GRADE=1ghz power_sources_check".

Release 1.0
-----------

The run first built release 1.0's A0 and B0 layouts (``make b0``) beside the grade's slice, since the grade's
sign-off compares its outline, ports and pins with release 1.0's B0 layouts. Release 1.0's hand-off views of A0 and
B0 were then written beside the other steps and compared with the committed checksums:

.. code-block:: text

   release_sums: all 48 files equal release/1.0.sha256

So the flow's changes for the grade (the grade hook in the level settings, the macro-leaf rule of the tree stage,
the new branches of the clock-trunk script and the outline rule) leave release 1.0 as it was signed off.

The grade
---------

The grade's slice and top of this run equal the working build's (run 25's slice on release 1.0's outline and run
26's fourth top layout) byte for byte in their DEF files, netlists and slice views.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/rf_slice_1ghz.toml --release``
     - SIGNOFF PASS, 30 checks: lock 3 of 3, frozen 4 of 4, record 16 of 16; setup +113.7 ps at SS
       (``stat_collision``), hold +3.2 ps at FF (``bnd_lat_ld[8]``), drop 0.72% and 0.79%, 73.37 mW
   * - slice floorplan and scan, scan shift, four-state reset, view check
     - pass: utilization 48.0%, spares 1.86% with a reach of 21.5 um, SLVT 3.3% placed; 3 chains shifted; reset simulation; views within 0.74 ps of the netlist
   * - ``signoff run signoff/cavern_1ghz.toml --record``
     - SIGNOFF PASS, 30 checks: lock 3 of 3, frozen 4 of 4 (ports, pins, pin order, outline unchanged from release 1.0); setup +38.6 ps at SS (``ready_q`` to ``ir_lat``), hold +6.7 ps at FF, drop 0.34% on each rail (1.06% and 1.13% with the slice), 597.0 mW; figures recorded
   * - top floorplan and scan, scan shift, four-state reset, power-source points
     - floorplan and scan, 29 chains shifted, reset simulation pass; power-source points failed on the check's own fault (below)
   * - flat timing (``make GRADE=1ghz flat_timing``)
     - setup +36.6 ps at SS, hold +6.7 ps at FF in function mode; +271.9 ps and +6.7 ps in shift mode
   * - clock skew (``make GRADE=1ghz clock_skew``)
     - top 32.0 ps at SS and 30.9 ps at FF (mean 376.2 and 243.3 ps); slice 19.7 and 13.4 ps
   * - SLVT share (``make GRADE=1ghz slvt_share``)
     - top 12.1% of 39,426 cells, 97.0 of 108.2 uW of cell leakage at TT; slice 2.2% of 16,250 cells
   * - release 1.0 rebuilt against its checksums
     - all 48 hand-off files equal

The report lines are in ``runs/reports/rf_slice_1ghz_release_run27.txt`` and
``runs/reports/cavern_1ghz_record_run27.txt``.

The power-source check
----------------------

The only failed step was the project's own check that the top's feed points (``signoff/cavern_power.toml``, which
both top configurations include) match the grid. It regenerated the file from the grade's grid and compared it
whole, and the generated file's comment names the DEF it was read from, ``build/1ghz/cavern/pdn/pdn.def`` against
``build/cavern/pdn/pdn.def``. The points themselves were equal, and the grade's grid DEF equals the working build's
byte for byte. The check now leaves the comment line out of the comparison. It passes on release 1.0's grid and on
the grade's, in the working build and in this run's clean build, and fails when one feed point is moved.

What is still to be made
------------------------

The top's figures are now recorded, so the next ``make signoff_1ghz SIGNOFF_FLAGS=--release`` of a clean checkout
runs both grade configurations with the release bars, and with the corrected power-source check every step of it
is expected to pass on these same layouts.

That run was made as run 29 on a clean checkout of ``588b21c``: both grade configurations passed with the release
bars, and every step passed.
