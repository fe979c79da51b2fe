Runs 20 to 22: release sign-off from a clean checkout
=====================================================

Run 20 is one ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=cavern_b0`` on a fresh clone of commit
``5ad74a5`` with an empty build folder and an empty home folder. It rebuilt the slice and the top to GDS, made B0 of
both levels by the ECO stage, ran the sign-off command with the release bars on the A0 slice, the A0 top and the B0
slice, and ran every project check. It took 1 hour 55 minutes. The step for the B0 top stopped at once:

.. code-block:: text

   == signoff run signoff/cavern_b0.toml --release --record
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares every figure with ``runs/signoff.csv`` and refuses to write it, and the B0 top had no row
yet (run 19 was a partial run). The target now runs a configuration named in ``SIGNOFF_RECORD`` with ``--record``
alone (commit ``524ccda``). Run 21 then made the B0 top's whole run with ``--record`` on the working build, whose
layouts are the clean build's byte for byte (below), and the row was committed. Run 22 made the B0 top's release
run in the clean clone of run 20, updated to commit ``2becb41``, which adds only that row to ``5ad74a5``'s
sign-off inputs. Both gave SIGNOFF PASS, and in run 22 every figure equalled the record of run 21.

Every other step of run 20 passed. The clean build is deterministic with the pinned thread count: the netlists, DEF
files, Liberty views, clock latencies and SDC of both A0 levels and the netlists and DEF files of both B0 levels
equal those of the working build of runs 17 to 19, and the sign-off figures equal the recorded ones (``record``
passes with every figure unchanged). Only the GDS files differ, in their time stamps.

Release verdicts
----------------

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - verdict
     - minutes
     - setup at SS (ps)
     - hold (ps)
     - drop VDD / VSS
     - power (mW)
   * - ``rf_slice``
     - 20
     - SIGNOFF PASS, 28 checks
     - 14
     - +71.0
     - +8.0
     - 0.70% / 0.64% of 1%
     - 68.58
   * - ``cavern``
     - 20
     - SIGNOFF PASS, 29 checks
     - 68
     - +43.1
     - +13.3
     - 0.32% / 0.39% of 2%
     - 558.5
   * - ``rf_slice_b0``
     - 20
     - SIGNOFF PASS, 29 checks
     - 10
     - +70.2
     - +8.4
     - 0.70% / 0.64% of 1%
     - 68.58
   * - ``cavern_b0``
     - 21 (``--record``)
     - SIGNOFF PASS, 30 checks
     - 73
     - +43.1
     - +13.3
     - 0.32% / 0.39% of 2%
     - 558.5
   * - ``cavern_b0``
     - 22 (``--release``)
     - SIGNOFF PASS, 30 checks
     - 81
     - +43.1
     - +13.3
     - 0.32% / 0.39% of 2%
     - 558.5

Not applicable in the clean clone: ``lock``, because the clone's parent folder holds no locked copy to compare
with. ``signoff lock`` in the working copy at the same commit passes (0 of 2 locked files missing or changed).
Not applicable at every level: ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view) and
``faults`` (none listed); ``frozen`` applies to B0 only. The top's DRC deck ran on 219 of the die's 1,095 windows,
as sign-off samples a die of this size; no other draw (``--seed``) was run.

Project checks
--------------

.. code-block:: text

   check_floorplan rf_slice: 9 passed; utilization 47.6%, spares 1.89% reach 21.5 um, slvt 0.6%
   check_floorplan cavern: 9 passed; channels 10.80 um, spares 2.38% reach 19.6 um, slvt 6.8%
   SCAN PASS 3 chains (slice); 29 chains at the top, 4,506 scan flops
   reset_sim: rf_slice PASS; cavern PASS, 55 samples
   view_check: view minus netlist at most -0.41 ps (setup), -0.04 ps (hold), bound 1.0 ps
   flat_timing func ss setup wns 35.9 hold wns 23.9; func ff hold wns 12.4; shift ss setup 330.5
   clock_skew cavern clk: mean 427.3 ps (SS), 268.5 ps (FF), skew 33.4 / 48.0 ps
   equiv_b0: rf_slice rtl and layout EQUIVALENT; cavern rtl and layout EQUIVALENT
   xor_base: 17 layers below M1 equal (both levels)
   view_pins: 1146 pins against 1146, obstructions equal; 1157 pins and 2290 arcs in each Liberty view
   b0_sim_netlist: 5 B0 runs pass on the B0 netlists; the A0 expectations fail as they must

Flat timing of B0 was not part of run 20. The new target ``make flat_timing_b0`` (now a step of ``make signoff``)
was run by hand on the sign-off outputs of run 21 and the B0 slice's run:

.. code-block:: text

   func ss setup wns 35.8 tns 0.0 hold wns 23.9
   func ff setup wns 275.7 tns 0.0 hold wns 12.4
   shift ss setup wns 330.3 tns 0.0 hold wns 23.9
   shift ff setup wns 727.2 tns 0.0 hold wns 12.4

B0 ECO
------

The ECO stage replayed on the clean A0 databases and made the layouts of run 19 again. Timing is the flow's own
report on its extraction in func mode, before (A0) and after (B0) in the same session.

.. list-table::
   :header-rows: 1

   * - figure
     - slice A0
     - slice B0
     - top A0
     - top B0
   * - setup at SS
     - +46.4 ps
     - +45.7 ps
     - +22.3 ps
     - +22.1 ps
   * - hold at FF
     - +7.7 ps
     - +7.6 ps
     - +13.4 ps
     - +13.4 ps
   * - worst path through the changed logic, setup at SS / hold at FF
     -
     - +504.6 / +167.5 ps
     -
     - +237.4 / +102.7 ps
   * - spare gates used
     -
     - 12 NOR2, 12 NAND2
     -
     - NOR2, INVx2
   * - nets routed again (other nets moved)
     -
     - 43 (0)
     -
     - 5 (0)
   * - cells added, removed, moved or resized
     -
     - 0
     -
     - 0
   * - sign-off ``frozen``
     -
     - 8 of 8 (run 20)
     -
     - 8 of 8 (run 21)

The ``[frozen]`` table names the layers from V0 up; sign-off 1.6d again rejects the layers below M1 by name
(``LISD`` and ``LIG``: "the layers are V0, M1, ... Pad"). Those layers are compared by ``base_layers`` (the same
cells in the same places) and by ``make xor_base`` on the GDS, which both pass.

The report excerpts are in ``runs/reports/rf_slice_release_run20.txt``, ``cavern_release_run20.txt``,
``rf_slice_b0_release_run20.txt``, ``cavern_b0_record_run21.txt`` and ``cavern_b0_release_run22.txt``.

Clock latency of the hand-off
-----------------------------

The hand-off's latency files give the top's mean clock arrival as 378.9 ps at SS and 247.0 ps at FF, while ``make
clock_skew`` gives 398.0 ps midway (427.3 ps late) at SS. Two trials of the skew script on run 20's layouts settled
it. On sign-off's own parasitics instead of the flow's, the script gave 401.5 ps midway, so extraction is not the
cause. With the SDC's driving cell left out, as the views are written, it gave 378.9 ps, the latency file's figure.
The views count from a sharp edge at ``clk``, and sign-off and the script from a modelled BUFx4 driving it, which
adds 22.6 ps at SS and 8.2 ps at FF. The integration notes now give both figures and say which one a chip's tree
should use. The trials were run by hand and are not a make target.

.. code-block:: text

   skew script, top at SS      late mean   midway
   flow's extraction           427.3       398.0
   sign-off's parasitics       430.9       401.5
   the same, no driving cell   406.8       378.9     latency file 378.9
