Cavern-RF release 1.1
=====================

Release 1.1 adds the 1 GHz grade to release 1.0. The grade is stepping B0, the frozen RTL with the B0 patch, built
again for a 1.000 ns ``clk`` in release 1.0's outline, floorplan, pins and macros, with the grade's constraints and
settings (Cavern-RF plan, section 1 GHz grade). Release 1.0, A0 and B0 at 900 MHz, is unchanged: its layouts and
hand-off views rebuild byte for byte from this commit and are compared with the generated checksum list of release
1.0 on every run of the grade's sign-off.

Sign-off
--------

Release 1.1 is the grade as signed off inside one ``make signoff_1ghz SIGNOFF_FLAGS=--release`` from a clean
checkout of commit ``588b21c`` with empty build and home folders, beside the locked limits, so that sign-off's
``lock`` check compared them (run 29, 1 hour 26 minutes). The run built release 1.0's layouts and the grade's slice
and top from the B0 RTL, ran the sign-off command with the release bars on both grade configurations and every
project check at 1.000 ns, and rebuilt release 1.0's hand-off views of A0 and B0, which equal the committed
checksums in all 48 files. Its last line was "make signoff_1ghz: every step passed".

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - run
   * - ``rf_slice_1ghz`` (grade slice), with the release bars
     - SIGNOFF PASS, 30 checks (``lock``, ``frozen`` and ``record`` among them); setup +113.7 ps, hold +3.2 ps, drop
       0.72% and 0.79%, 73.37 mW
     - 29
   * - ``cavern_1ghz`` (grade top), with the release bars
     - SIGNOFF PASS, 31 checks (``lock``, ``frozen``, ``levels``, ``goals`` and ``record`` among them); setup +38.6
       ps, hold +6.7 ps, drop 0.34% a rail, 596.98 mW
     - 29
   * - release 1.0, A0 and B0 of both levels
     - SIGNOFF PASS with the release bars (run 23), layouts and views unchanged (``make release_check``, runs 27
       and 29)
     - 23, 29

The top's figures were recorded in run 27 (``--record``), on a clean checkout of ``2dbf2a6``, and run 29's
``record`` checks found every recorded item of both levels unchanged.

The project's checks ran in the same run and passed: floorplan and scan, scan shift, the four-state reset
simulation and the view check on the slice; floorplan and scan, scan shift, the reset simulation and the
power-source points on the top. Flat timing of both levels gave +36.6 ps of setup at SS and +6.7 ps of hold at FF in
function mode (+271.9 ps and +6.7 ps in shift mode), ``make clock_skew`` 32.0 ps of skew at SS and 30.9 ps at FF at
the top, and ``make slvt_share`` 12.1% SLVT at the top and 2.2% in the slice.

Deliverables
------------

``make handoff`` writes the grade's views of both levels beside release 1.0's, in ``build/handoff/rf_slice_1ghz`` and
``build/handoff/cavern_1ghz``: routed database, DEF, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, mean clock
latency at each corner and SDC of each mode; it was run on run 29's build and wrote both sets. The Cavern-RF
integration notes, section 1 GHz grade, give the clock,
the budgets against the mean arrival, the power on the workload and what differs from 900 MHz.

Known limitations
-----------------

- The grade's clock tree is balanced at both corners at the tree stage, but after routing the west half of the
  trunk is still 16 ps later than the east half at SS and 15 ps at FF, and the top's routed skew is 32.0 ps at SS
  and 30.9 ps at FF, against 33.4 and 48.0 ps in release 1.0.
- The slice budgets follow the 900 MHz derivation, and the layouts spend more on the top's side of the writeback and
  operand ports than those budgets allow (Cavern-RF design review, row G1). Flat timing of both levels covers these
  paths.
- The slice's hold slack is +3.2 ps at FF, on a bundle input whose real source at the top is the issue register
  across the spine; flat timing reads +6.7 ps at FF.
- The testbench, held by the specification in this job, leaves five of the B0 slice's mutants and five of the
  top's alive, of the same kinds as in release 1.0 (run 29). The top's fifth keeps the multi-read sequencer's source
  enables at their start value; the mutant runs start them at 1, where they behave as the real ones, and started at
  0 the ``multi_read`` and ``stalls`` runs fail on it.
- The top's DRC runs on a sample of the die's windows, as sign-off chooses for a die of this size.
