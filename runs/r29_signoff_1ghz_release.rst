Run 29: the grade's sign-off with the release bars, from a clean checkout
=========================================================================

``make signoff_1ghz SIGNOFF_FLAGS=--release`` on a fresh clone of commit ``588b21c``, with empty build and home
folders, made beside the locked limits so that sign-off's ``lock`` check compared them (1 hour 26 minutes, from
10:38 to 12:04 UTC; peak memory was not measured). Both grade configurations ran with the release bars, the top's
for the first time, since run 27 had recorded its figures. Last line: "make signoff_1ghz: every step passed".

Run 28, the same target on a clean checkout of ``1f04463``, was cut off when its machine stopped, after the slice's
release run had passed and while the top's was running. It decided nothing and has no record of its own; this run
replaces it on the next commit, which differs from ``1f04463`` only in a record's title.

Release 1.0
-----------

The run built release 1.0's A0 and B0 layouts (``make b0``) beside the grade's slice, and then wrote release 1.0's
hand-off views of A0 and B0 and compared them with the committed checksums, beside the grade's steps:

.. code-block:: text

   release_sums: all 48 files equal release/1.0.sha256

The grade
---------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/rf_slice_1ghz.toml --release``
     - SIGNOFF PASS, 30 checks: lock 3 of 3, frozen 4 of 4, record 16 of 16; setup +113.7 ps at SS, hold +3.2 ps
       at FF, drop 0.72% and 0.79%, 73.37 mW
   * - slice floorplan and scan, scan shift, four-state reset, view check
     - pass: utilization 48.0%, spares 1.86% with a reach of 21.5 um, SLVT 3.3% placed; 3 chains shifted; reset
       simulation; views within 0.74 ps of the netlist
   * - ``signoff run signoff/cavern_1ghz.toml --release``
     - SIGNOFF PASS, 31 checks: lock 3 of 3, frozen 4 of 4 (ports, pins, pin order, outline unchanged from
       release 1.0), levels 1 of 1 (the slice's report says PASS), goals 2 of 2, record 17 of 17; setup +38.6 ps at
       SS (``ready_q`` to ``ir_lat``), hold +6.7 ps at FF (``release_valid_q`` to ``pending``), drop 0.34% on each
       rail, 596.98 mW
   * - power-source points (``make GRADE=1ghz power_sources_check``)
     - pass: the grade's grid gives the points of ``signoff/cavern_power.toml``
   * - top floorplan and scan, scan shift, four-state reset
     - pass: utilization 81.3%, channels 10.80 um, spares 2.32% with a reach of 19.6 um, SLVT 6.6% placed; 29
       chains shifted; reset simulation
   * - flat timing (``make GRADE=1ghz flat_timing``)
     - setup +36.6 ps at SS, hold +6.7 ps at FF in function mode; +271.9 ps and +6.7 ps in shift mode
   * - clock skew (``make GRADE=1ghz clock_skew``)
     - top 32.0 ps at SS and 30.9 ps at FF (mean 376.2 and 243.3 ps); slice 19.7 and 13.4 ps
   * - SLVT share (``make GRADE=1ghz slvt_share``)
     - top 12.1% of 39,426 cells, 97.0 of 108.2 uW of cell leakage at TT; slice 2.2% of 16,250 cells
   * - release 1.0 rebuilt against its checksums
     - all 48 hand-off files equal

Every figure equals run 27's: the top's ``record`` check compares all 17 recorded items (cell area, wire length,
power, slack and the rest) with run 27's, and the project's checks print the same values. The layout pictures made
from this run's databases (``make doc_images``) equal the committed ones pixel for pixel; the files differ only in
their metadata, so the committed pictures were kept. The report lines are in
``runs/reports/rf_slice_1ghz_release_run29.txt`` and ``runs/reports/cavern_1ghz_release_run29.txt``.

Hand-off views
--------------

After the run, ``make GRADE=1ghz handoff`` on the same build (about 4 minutes) wrote the grade's hand-off set of
both levels, ``build/handoff/rf_slice_1ghz`` and ``build/handoff/cavern_1ghz``: routed database, DEF, GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF, mean clock latency at each corner and SDC of each mode. The top's latency
files give 316.4, 251.6 and 217.1 ps at SS, TT and FF, the figures of the integration notes, and the slice's 164.0,
119.4 and 94.3 ps.

The top's surviving mutant 110
------------------------------

Both runs' ``mutants`` checks passed (top 90% of all and of control mutants) and list the same survivors as run 27.
The top's survivor 110 inverts ``stall_q`` where the multi-read sequencer chooses between stepping and taking a new
operation, in the logic of ``seq_en`` alone. Inside the branch that runs only while ``stall_q`` is low, the inverted
term is always high, so ``seq_en`` never loads and keeps its start value. The sign-off's mutant bench, built by a
separate ``signoff run signoff/cavern_1ghz.toml --only mutants`` of the same RTL, was run by hand on this mutant
with every register started at 0 and at 1 (seed 2 of each test; mutant 0, caught by another test, passes both
runs from either start):

.. code-block:: text

   started at 0:  multi_read BENCH FAIL   stalls BENCH FAIL
   started at 1:  multi_read BENCH PASS   stalls BENCH PASS

Started at 1, as the mutant runs start, every source enable is on, so each enabled source's operand register still
loads at its step (a disabled source's loads too, unread), and the bench sees the operands it expects. It is the same weakness as release 1.0's fifth top survivor.
The testbench is held by the specification in this job, so no test was added.
