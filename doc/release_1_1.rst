Cavern-RF release 1.1
=====================

Release 1.1 adds the 1 GHz grade to release 1.0. The grade is stepping B0, the frozen RTL with the B0 patch, built
again for a 1.000 ns ``clk`` in release 1.0's outline, floorplan, pins and macros, with the grade's constraints and
settings (Cavern-RF plan, section 1 GHz grade). Release 1.0, A0 and B0 at 900 MHz, is unchanged: its layouts and
hand-off views rebuild byte for byte from this commit and are compared with the generated checksum list of release
1.0 on every run of the grade's sign-off.

Sign-off
--------

The grade was judged inside one ``make signoff_1ghz SIGNOFF_FLAGS=--release SIGNOFF_RECORD=cavern_1ghz`` from a
clean checkout of commit ``2dbf2a6`` with empty build and home folders, beside the locked limits, so that sign-off's
``lock`` check compared them (run 27, 1 hour 37 minutes). The run built release 1.0's layouts, the grade's slice and top
from the B0 RTL, ran the sign-off command on both grade configurations and every project check at 1.000 ns, and
rebuilt release 1.0's hand-off views of A0 and B0, which equal the committed checksums in all 48 files.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - run
   * - ``rf_slice_1ghz`` (grade slice), with the release bars
     - SIGNOFF PASS, 30 checks (``lock``, ``frozen`` and ``record`` among them)
     - 27
   * - ``cavern_1ghz`` (grade top), recording its figures
     - SIGNOFF PASS, 30 checks (``lock`` and ``frozen`` among them); setup +38.6 ps, hold +6.7 ps, drop 0.34% a rail, 597.0 mW
     - 27
   * - release 1.0, A0 and B0 of both levels
     - SIGNOFF PASS with the release bars (run 23), layouts and views unchanged (``make release_check``, run 27)
     - 23, 27

The top's figures were not yet recorded when the run started, so the top ran with ``--record`` and wrote them, and
its run under the release bars, which compares figures with that record, is still to be made. The slice's run under
the release bars passed, its ``record`` check agreeing with the figures of run 25 on every item.

The project's checks ran in the same run. Floorplan and scan, scan shift, the four-state reset simulation and the
view check passed on the slice, and on the top floorplan and scan, scan shift and the reset simulation. Flat timing
of both levels gave +36.6 ps of setup at SS and +6.7 ps of hold at FF in function mode (+271.9 ps and +6.7 ps in
shift mode), ``make clock_skew`` 32.0 ps of skew at SS and 30.9 ps at FF at the top, and ``make slvt_share`` 12.1% SLVT
at the top and 2.2% in the slice. The check of the power-source points failed, on its own fault: it compared the
whole generated file, whose comment names the grid it was read from (``build/1ghz/cavern`` against
``build/cavern``), and the points themselves were equal. The check now leaves that comment out, passes on this layout
in both builds, and fails on a moved point. The run's last line was therefore "make signoff_1ghz: failed steps: make
GRADE=1ghz power_sources_check".

Deliverables
------------

``make handoff`` writes the grade's views of both levels beside release 1.0's, in ``build/handoff/rf_slice_1ghz`` and
``build/handoff/cavern_1ghz``: routed database, DEF, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, mean clock
latency at each corner and SDC of each mode. The Cavern-RF integration notes, section 1 GHz grade, give the clock,
the budgets against the mean arrival, the power on the workload and what differs from 900 MHz.

Known limitations
-----------------

- The top's run under the release bars is still to be made, inside one ``make signoff_1ghz SIGNOFF_FLAGS=--release``
  of a clean checkout now that the top's figures are recorded.
- The grade's clock tree is balanced at both corners at the tree stage, but after routing the west half of the
  trunk is still 16 ps later than the east half at SS and 15 ps at FF, and the top's routed skew is 32.0 ps at SS
  and 30.9 ps at FF, against 33.4 and 48.0 ps in release 1.0.
- The slice budgets follow the 900 MHz derivation, and the layouts spend more on the top's side of the writeback and
  operand ports than those budgets allow (Cavern-RF design review, row G1). Flat timing of both levels covers these
  paths.
- The slice's hold slack is +3.2 ps at FF, on a bundle input whose real source at the top is the issue register
  across the spine; flat timing reads +6.7 ps at FF.
- The testbench, held by the specification in this job, leaves the B0 slice's five surviving mutants and the top's
  five as in release 1.0.
- The top's DRC runs on a sample of the die's windows, as sign-off chooses for a die of this size.
