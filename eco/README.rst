Stepping B0
===========

B0 is A0 with the two metal-only changes of the plan (section Respin B0). The frozen RTL stays as it
is, and ``b0.patch`` states B0 as RTL against it. ``make b0_rtl`` copies ``rtl/`` to
``build/b0/rtl`` and applies the patch there, again only when the patch or the RTL changes, and
fails when the patch no longer matches line for line. Everything of B0 that reads RTL reads that
copy: the B0 synthesis behind the equivalence proofs, the B0 sign-off configurations and the runs
below.

RTL change
----------

.. list-table::
   :header-rows: 1

   * - change
     - B0 RTL
     - gates in the layout
   * - the reuse latches stop reloading in stalled cycles
     - each latch's clock-gate enable in ``rf_slice_reuse`` is its stage-B load bit AND NOT the
       stage-B stall bit, which ``rf_slice_control`` now brings out as ``stall``
     - a NOR2 and a NAND2 (wired as an inverter) for each of the 12 clock gates of a slice
   * - ``CTRL.FORCE_SINGLE`` masks the second pick
     - ``cavern_sched`` takes the synchronized bit and drives the second grant's hold as
       ``hold1_q | force_single``
     - a NOR2 and an INV beside the second grant

No register is added or renamed, so the equivalence checker pairs the B0 netlists' flops with the
B0 RTL by the A0 names.

Testbench runs
--------------

The testbench is told the stepping with ``+stepping=b0`` (A0 by default), and the reference model
then masks the second pick while ``FORCE_SINGLE`` is set. Two runs check the changes:

* ``force_single`` writes ``CTRL`` while eight warps wait behind a held ``dsp_stall``, and drops
  the stall so that the first free edge is the fourth rising ``clk`` edge after the reply. The two
  oldest warps fit as a pair, so they must issue alone in B0 with the bit set and together in every
  other case. The model holds every cycle from that edge on to the new value, and the run also
  counts dual issues over 600 cycles of traffic with the bit set (none in B0, some in A0).
* ``latch_stall`` holds bundles that load a latch for one and three cycles: a flagged miss in each
  bank, in slot 1 of a pair and in the second bundle of a two-read operation. A read of the same
  register follows and must hit the latch. Random traffic with reuse flags and stalls follows, and
  the run fails with fewer than 20 cycles in which a stalled bundle loads a latch.

Both steppings give the same values at every port while ``FORCE_SINGLE`` is clear, so the latch
change shows only inside the design. Built with ``+define+LATCH_GATE_PROBE``, the testbench takes
the enables of all 96 latch clock gates from a module ``cavern_latch_probe`` and compares them with
the model in every cycle: a stalled bundle keeps them closed in B0 and opens them in A0. For RTL the
probe is ``tb/cavern_latch_probe.sv``, which reads them by hierarchical name. For netlists
``latch_gate_probe.tcl`` writes the probe from the netlists themselves: it finds the slice's clock
gates by their instance names (``u_reuse.g_latch[N].u_gate``) and reads the net on each gate's
enable pin, in every slice instance of the top netlist. The sign-off configurations of B0 run the
testbench without the probe, since their benches must not reach inside the design.

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
     - time
   * - ``b0_bench``
     - the runs below in the simulator on the B0 and A0 RTL
     - 10 to 20 s
   * - ``b0_bench_verilator``
     - the same runs in Verilator, after building both designs
     - about 3.5 min, of which 10 s run
   * - ``b0_sim_netlist``
     - the B0 rows below on netlists
     - 80 s for both routed levels

.. list-table::
   :header-rows: 1

   * - design
     - ``+stepping``
     - tests
     - outcome
   * - B0
     - ``b0``
     - ``force_single``, ``latch_stall``, ``stalls``, ``latch_rules``, ``workload``
     - pass
   * - A0
     - ``a0``
     - ``force_single``, ``latch_stall``
     - pass: ``FORCE_SINGLE`` has no effect, and stalled bundles open the latch gates
   * - A0
     - ``b0``
     - ``force_single``, ``latch_stall``
     - must fail on the B0 check (first error on ``dec_free``, ``iss_valid``, ``FORCE_SINGLE`` or
       the latch gate enables)
   * - B0
     - ``a0``
     - ``force_single``, ``latch_stall``
     - must fail in the same way

A run that must fail counts as passed only when its first error is the expected one. Logs and a
summary are in ``build/b0/bench/simulator``, ``build/b0/bench/verilator`` and
``build/b0/netlist_sim``.

Netlists
--------

``b0_sim_netlist`` takes the netlists in ``B0_NETLISTS``: the top and the slice, or the slice alone,
which then runs under the B0 RTL of the top. For the routed B0 layouts::

    make b0_sim_netlist B0_NETLISTS="build/b0/cavern/final/final.v build/b0/rf_slice/final/final.v"

Those netlists pass every B0 row, and the routed A0 netlists (``build/cavern/final/final.v`` and
``build/rf_slice/final/final.v``) fail every B0 check, as they must. Netlists run with the kit's cell
models from an unknown start and without delays.
