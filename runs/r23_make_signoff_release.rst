Run 23: the whole release sign-off in one make signoff
======================================================

Run 23 is one ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit ``ef40de5`` with an empty build
folder and an empty home folder, with no configuration written to the record (every configuration has its row in
``runs/signoff.csv`` since run 21). In one uninterrupted run it rebuilt the slice and the top to GDS, ran the
sign-off command with the release bars on the A0 slice and the A0 top, ran the project's checks, made B0 of both
levels by the ECO stage on the A0 databases, ran the release bars on the B0 slice and the B0 top, and ran the B0
checks. It took 3 hours 26 minutes (peak memory 15.4 GB), while a second DRC draw of the top ran beside it (below).
Every step passed:

.. code-block:: text

   make signoff: every step passed

The netlists and DEF files of all four layouts (A0 and B0, slice and top) equal those of the working build byte for
byte, so the layouts are those of runs 20 to 22, and every sign-off figure equals its recorded value (``record``
passes on each configuration).

Release verdicts
----------------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - minutes
     - setup at SS (ps)
     - hold (ps)
     - drop VDD / VSS
     - power (mW)
     - record
   * - ``rf_slice``
     - SIGNOFF PASS, 28 checks
     - 17
     - +71.0
     - +8.0
     - 0.70% / 0.64% of 1%
     - 68.58
     - 16 of 16
   * - ``cavern``
     - SIGNOFF PASS, 29 checks
     - 71
     - +43.1
     - +13.3
     - 0.32% / 0.39% of 2%
     - 558.5
     - 17 of 17
   * - ``rf_slice_b0``
     - SIGNOFF PASS, 29 checks
     - 15
     - +70.2
     - +8.4
     - 0.70% / 0.64% of 1%
     - 68.58
     - 16 of 16
   * - ``cavern_b0``
     - SIGNOFF PASS, 30 checks
     - 79
     - +43.1
     - +13.3
     - 0.32% / 0.39% of 2%
     - 558.5
     - 17 of 17

B0 adds to A0's checks ``frozen`` (8 of 8 at each level: layers from V0 up as listed, cells that must not move) and
its goals (slice 5 of 5, top 6 of 6: spare gates used for each change, none added, removed, moved or resized).

Not applicable in the clean clone: ``lock``, because the clone's parent folder holds no locked copy to compare
with; ``signoff lock`` in the working copy at the same commit passes. Not applicable at every level: ``antenna``
(the kit has no antenna rules), ``rebuilt`` (no committed view) and ``faults`` (none listed); ``levels`` applies to
the top only.

The report excerpts are in ``runs/reports/rf_slice_release_run23.txt``, ``cavern_release_run23.txt``,
``rf_slice_b0_release_run23.txt`` and ``cavern_b0_release_run23.txt``.

Project checks
--------------

.. code-block:: text

   check_floorplan rf_slice: 9 passed; utilization 47.6%, spares 1.89% reach 21.5 um, slvt 0.6%
   check_floorplan cavern: 9 passed; channels 10.80 um, spares 2.38% reach 19.6 um, slvt 6.8%
   SCAN PASS 3 chains (slice); SCAN PASS 29 chains (top), 4,506 scan flops at the top
   reset_sim: rf_slice PASS; cavern PASS, 55 samples
   view_check: view minus netlist at most -0.41 ps (setup), -0.04 ps (hold), bound 1.0 ps
   flat_timing    func ss setup wns 35.9 hold wns 23.9; func ff hold wns 12.4; shift ss setup wns 330.5
   clock_skew     cavern clk: mean 427.3 ps (SS), 268.5 ps (FF), skew 33.4 / 48.0 ps
   flat_timing_b0 func ss setup wns 35.8 hold wns 23.9; func ff hold wns 12.4; shift ss setup wns 330.3
   equiv_b0       rf_slice rtl and layout EQUIVALENT; cavern rtl and layout EQUIVALENT
   xor_base       17 layers below M1 equal (both levels)
   view_pins      1146 pins against 1146, obstructions equal; 1157 pins and 2290 arcs in each Liberty view
   b0_sim_netlist 5 B0 runs pass on the B0 netlists; the 2 A0 expectations fail as they must

A second draw of the top's DRC windows
--------------------------------------

Sign-off's DRC runs the deck on a sample of the top's windows (219 of 1,095 for a die of this size). Beside run 23,
``signoff run signoff/cavern.toml --only drc --seed 7 -j 4`` drew another 219 windows of the same A0 top layout (the
working build, whose DEF and netlist equal run 23's) and passed, with 0 violations (78 minutes). The draw was not
compared with the first for overlap, so together they cover at least 219 and at most 438 of the 1,095 windows. The
B0 top differs from A0 only in the metal of 5 nets, and its own release run in run 23 drew a sample too and passed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4670 s
           note: the deck ran on 219 of the die's 1095 windows; --seed draws others
           note: 1031190 markers lie in 17 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL cavern (not signed off): 1 passed; not run: lock, design, ...

Hand-off from the clean build
-----------------------------

After run 23, ``make handoff handoff_b0`` ran in the same clean build (about 9 minutes) and wrote 56 files, 14 for
each level and stepping. The 48 files other than databases and GDS equal the working build's hand-off byte for byte,
except for the date line of the four SPEF files.
