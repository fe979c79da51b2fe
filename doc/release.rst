Cavern-RF release 1.0
=====================

Release 1.0 holds both steppings of both levels: A0, the frozen RTL of commit ``a14122f`` through the flow, and B0,
the two metal-only changes of the Cavern-RF plan (section Respin B0) made by the ECO stage on A0's routed
databases. The release runs were made at commit ``5ad74a5``, whose flow, constraints and sign-off configurations
are those of this release. Later commits change only documents, run records, the record of figures and the
``make signoff`` recipe.

Sign-off
--------

The release was judged by ``signoff run --release`` on each of the four configurations. Three of them ran inside one
``make signoff`` from a clean checkout of ``5ad74a5`` (run 20), which also rebuilt every layout and ran every
project check. The B0 top's step in that run stopped at once, because the recipe passed ``--release`` and
``--record`` together and sign-off refuses both. Its figures were then recorded by a whole run on the same layouts
(run 21), and its release run was made in the clean build of run 20 at commit ``2becb41``, which adds only the
record row (run 22).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - run
   * - ``rf_slice`` (A0 slice)
     - SIGNOFF PASS
     - 20
   * - ``cavern`` (A0 top)
     - SIGNOFF PASS
     - 20
   * - ``rf_slice_b0`` (B0 slice)
     - SIGNOFF PASS
     - 20
   * - ``cavern_b0`` (B0 top)
     - SIGNOFF PASS
     - 22

The pending list is empty. The project's own checks (floorplan, scan shift, four-state reset, view check, flat
timing, clock skew, B0 equivalence, layers below M1, B0 slice pins and the B0 netlist runs) all passed in run 20.
The figures are in the README and in the record of runs 20 to 22.

Deliverables
------------

``make handoff`` and ``make handoff_b0`` write, for each level and stepping, the routed database, DEF, GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF, the mean clock latency at each corner and the SDC of each mode. Both were
run end to end on the build of run 20, and the A0 views are byte for byte those of the working build. The Cavern-RF
integration notes say how to place, clock, power and time the block, and which views are estimates.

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
- The top's DRC ran on 219 of its 1,095 windows, as sign-off samples a die of this size.
- Nothing on the ring tells A0 from B0, and the ring's reply repeats writes, so blocks cannot share one ring chain.
