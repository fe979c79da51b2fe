Run 34: the testbench with the ring clock at 50 and 33.3 MHz
============================================================

The interface gives every ring figure in ``ring_clk`` cycles, and every crossing between the two clocks is a
two-flop synchronizer or a handshake, so nothing in the design ties the ring to 100 MHz. Run 34 ran the sign-off
testbench with slower ring clocks on RTL to see whether the figures hold there, before the interface's port table
says "100 MHz or slower". Nothing was rebuilt and no committed file changed.

What ran
--------

The RTL and testbench of commit ``e5f35d4``: stepping A0 (``rtl/``), stepping B0 (``make b0_rtl``) and the low-power
build (``make lp_rtl``). The testbench has no setting for the ring clock, so a copy of ``tb/cavern_tb.sv`` was made
for each period with its one line ``real    ring_period_ns = 10.0;`` changed, and not committed:

.. code-block:: text

   sed 's/^  real    ring_period_ns = 10.0;/  real    ring_period_ns = 30.0;/' tb/cavern_tb.sv > build/ring_clock/cavern_tb_30.0.sv

Each file list holds the kit's sequential-cell model (for the clock gate), the package, ``common``, ``models``,
``slice`` and ``top`` of the RTL folder, ``tb/cavern_ref.sv`` and the copy, as ``make macro_activity`` builds its
list. Each run is the twelve bench runs of the top's design file (``+test=... +seed=...``, seeds 1 to 12) with
``+stepping=a0`` or ``+stepping=b0``, each with the bench command of the tools' make include (``BENCH_SIM``, one thread), twelve at a
time. Periods: 10 ns (100 MHz, the bench as committed, A0 and B0, to show the copies and file lists stand in for the
sign-off bench), 20 ns (50 MHz) and 30 ns (33.3 MHz), A0, B0 and low-power. The core_reset run at 30 ns was then
repeated with seeds 3 to 6 on A0 and B0. Each run takes about 20 s.

The bench counts its ring checks in ``ring_clk`` cycles, or in multiples of its ``ring_period_ns``: the first reply
byte within 16 ring cycles of the frame's last byte, replies in frame order and on consecutive bytes,
``ring_out_valid`` during a ring reset, the snapshot's capture window, when ``WARP_EN`` and ``FORCE_SINGLE`` take
effect, and when a collision bit shows. So every run checks these figures at its own period. Six of the twelve
tests send frames (core_reset, force_single, ring_regs, ring_reset, wb_collision, workload).

Result
------

.. list-table::
   :header-rows: 1

   * - ring clock
     - A0
     - B0
     - low-power
   * - 100 MHz
     - 12 of 12 pass
     - 12 of 12 pass
     - not run here (sign-off bench, run 33)
   * - 50 MHz
     - 12 of 12 pass
     - 12 of 12 pass
     - 12 of 12 pass
   * - 33.3 MHz
     - 11 of 12 pass
     - 11 of 12 pass
     - 11 of 12 pass

Every run sent as many replies as the bench expected, with no ring error (``ring_regs``: 379 frames, 379 replies at
each period). The one failing run is ``core_reset`` with seed 2 at 33.3 MHz, the same at all three: "ERROR cycle
9580 t=10653.182ns pipeline did not drain", its only error. With seeds 3 to 6 at 33.3 MHz core_reset passes on A0
and B0 (8 of 8). The lines are in ``runs/reports/ring_clock_run34.txt``.

The failure is the testbench's
------------------------------

A copy of the bench with prints added (not committed) showed the cause. At a core reset the bench wants an
operation on offer; with none pending it takes the first warp of 0 to 14 that its decoder model may send and, when
there is none, warp 15. In ``core_reset`` the bench has written ``WARP_EN`` = 0x7FFF. With the ring three times
slower the test's frames take longer, the traffic runs longer between them, and at the reset aimed at cycle 6511
every warp of 0 to 14 was waiting for its operation to issue. The offer went to warp 15 and was taken; the
operation then stays in buffer 15, because ``WARP_EN`` masks warp 15, and the bench's wait for an idle pipeline
gives up after 3,000 cycles. At the failure the model's buffer 15 held the operation, the design's ``WARP_EN`` copy
read 0x7FFF, and the model and the design had agreed at every port. The design did what the interface says.

The testbench is not changed in this job; the weakness is listed in the README. The sign-off bench runs the ring at
100 MHz, where the test passes. A row for the miss in ``signoff/pending`` (``cavern:bench:ring_clock_33mhz``) was
tried in a scratch clone: ``signoff lock`` passed, but ``signoff run signoff/cavern.toml --only bench`` failed with
"nothing fails under the pending row cavern:bench:ring_clock_33mhz: remove the row", because no sign-off item runs
the slow ring. A second list in ``tb/pending`` beside ``signoff/pending`` is refused too ("there are two lists of
open items"). So the miss stands in the README and in this record, not in a pending list.

Not run
-------

Gate-level netlists with the slow ring, and the rest of the sign-off checks. Timing was not rerun: the constraints
time ``ring_clk`` at 9.999 ns, a longer period gives the ring's own paths more time, and the ring ports' 4 ns
budgets and the synchronizers' paths do not depend on the period.
