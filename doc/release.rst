Cavern-RF release 1.0
=====================

Release 1.0 holds both steppings of both levels: A0, the frozen RTL of commit ``a14122f`` through the flow, and B0,
the two metal-only changes of the Cavern-RF plan (section Respin B0) made by the ECO stage on A0's routed
databases. The release run was made at commit ``ef40de5``. Its flow, constraints and sign-off configurations are
those of commit ``5ad74a5``, where the layouts were first signed off; the commits between them change only
documents, run records, the record of figures and the ``make signoff`` recipe. Later commits change only documents
and run records.

Sign-off
--------

The release was judged by ``signoff run --release`` on each of the four configurations, inside one uninterrupted
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``ef40de5`` with empty build and home folders (run
23, 3 hours 26 minutes). The run rebuilt every layout, A0 and then B0 by the ECO stage, byte for byte as the
working build, ran the four sign-off configurations and every project check, and ended with "make signoff: every
step passed".

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - run
   * - ``rf_slice`` (A0 slice)
     - SIGNOFF PASS, 28 checks
     - 23
   * - ``cavern`` (A0 top)
     - SIGNOFF PASS, 29 checks
     - 23
   * - ``rf_slice_b0`` (B0 slice)
     - SIGNOFF PASS, 29 checks
     - 23
   * - ``cavern_b0`` (B0 top)
     - SIGNOFF PASS, 30 checks
     - 23

The pending list is empty. The project's own checks (floorplan, scan shift, four-state reset, view check, flat
timing of A0 and of B0, clock skew, B0 equivalence, layers below M1, B0 slice pins and the B0 netlist runs) all
passed in run 23, and every sign-off figure equalled its record (``record`` passed on all four). The same layouts
had passed the release bars before in runs 20 to 22, where the B0 top's release run was made by hand after a recipe
fault. The figures are in the README and in the records of runs 20 to 23.

Deliverables
------------

``make handoff`` and ``make handoff_b0`` write, for each level and stepping, the routed database, DEF, GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF, the mean clock latency at each corner and the SDC of each mode. Both ran
end to end in the clean build of run 23 (56 files), and every file but the databases and GDS equals the working
build's hand-off byte for byte, the date line of the SPEF files aside. The Cavern-RF integration notes say how to
place, clock, power and time the block, and which views are estimates.

Known limitations
-----------------

- Five mutants of the top survive the testbench (within the bars). Four change nothing visible at the ports, and
  one holds the multi-read sequencer's enable register at its start value, which only a run started from 0 shows.
- Four mutants of the B0 slice hold the new stall term of a latch enable at a constant. A0 and B0 give the same
  values at every port, so only the latch clock-gate probe of ``make b0_bench`` and ``make b0_sim_netlist`` sees
  them.
- At the top, the FF clock skew is 48 ps and the west half of the H-tree reaches the slice clock pins about 18 ps
  later than the east half.
- After B0, the top's largest distance to a complete spare group is 24.98 um against 25 um.
- The top's DRC runs on 219 of its 1,095 windows, as sign-off samples a die of this size; a second draw
  (``--seed 7``) passed too, and at most 438 windows have been checked.
- Nothing on the ring tells A0 from B0, and the ring's reply repeats writes, so blocks cannot share one ring chain.
