Run 25: the grade's slice at 1.000 ns
=====================================

The slice of the 1 GHz grade is stepping B0's RTL through the release flow with the grade's constraints
(``make GRADE=1ghz slice``, eight threads, 2.5 minutes to its views). Nothing in the slice's settings differs from
release 1.0. Its budgets are the ones derived in the plan (section 1 GHz grade): ``wb_*`` 545 ps, ``opd_data``
599 ps, the bundle 650 ps and the status and scan outputs 689 ps.

First slice: two macros on gated clocks
---------------------------------------

The first grade slice (commit ``2f41175``) met timing in the flow with +46.4 ps at SS and +8.0 ps of hold at FF, but
its sign-off run stopped on equivalence:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 506 s
           fail macros: 4 of 1168 macro inputs differ from the synthesised netlist:
           g_bank[1].u_bank.u_low.u_macro/rclk, g_bank[1].u_bank.u_low.u_macro/wclk,
           g_bank[0].u_bank.u_high.u_macro/rclk, g_bank[0].u_bank.u_high.u_macro/wclk

The tree step takes the macros' clock pins off ``clk`` and hangs each macro on a new leaf buffer fed like the
register leaf nearest to its pins. In this placement the nearest leaves of two macros were in trees behind
reuse-latch clock gates (``clkbuf_leaf_3__03310_`` and ``clkbuf_leaf_0__03308_``), so those macros would have been
clocked only when a latch loaded. Release 1.0's slice had free leaves nearest to every macro, which is why its
equivalence passed. The step now takes only leaves that trace back to the clock pin without a clock gate (commit
``7ec896d``, review row G2). Release 1.0's slice rebuilds byte for byte with it (synthesis, tree-stage DEF, final
DEF and netlist compared with ``cmp``), and the run was stopped after equiv; its other figures were not used.

Sign-off of the slice
---------------------

The rebuilt slice (commit ``7ec896d``) was judged by one whole ``signoff run signoff/rf_slice_1ghz.toml --record -j
4``, 35 minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 362 s
   PASS  slack        36 of 36 items passed, 943 s
     output_setup/func/SS: 0.076032 ns (at least 0), u_reuse.g_latch[3].latch_q[23]$_DFF_P_/QN to scan_out[0]
     hold/func/FF: 0.006658 ns (at least 0), bnd_rd_en[0] to u_control.read_enable[0]$_DFF_P_/D
   PASS  ir           2 of 2 items passed
     drop/VDD: 0.67771 % (at most 1), 4.74 mV at rebuffer563 (57.132, 29.97)
     drop/VSS: 0.66429 % (at most 1), 4.65 mV at rebuffer563 (57.132, 29.7)
   PASS  power        73.36 mW on the run test=workload,seed=1,stepping=b0, mode func, corner TT
   SIGNOFF PASS rf_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Outline
-------

That slice was 158.112 um wide, one width step narrower than release 1.0's 158.544 um, because its synthesized area
is slightly smaller and the flow sizes the core from it. Its goal on die area passed, but the top built on it came
out 721.440 um wide, which ``make GRADE=1ghz power_sources_check`` caught, since the bump points no longer matched
the grid. The grade must keep release 1.0's outline, so the grade's settings now freeze the slice at 158.544 x
64.800 um (commit ``4d5bb91``), and both grade configurations hold outline, ports and pin shapes to release 1.0's B0
layouts through sign-off's ``[frozen]`` check (commit ``2dbf2a6``). The slice of run 25 was dropped.

The slice on the frozen outline was judged again by ``signoff run signoff/rf_slice_1ghz.toml --record -j 6``: SIGNOFF
PASS, 29 checks (``frozen`` 4 of 4 among them), setup +113.7 ps, hold +3.2 ps, and these figures were recorded.
While it ran, a second run of the same configuration wrote into the same output folder for about eleven minutes: a
``make -n signoff_1ghz`` meant to list the steps executed the recipe, because its lines call make. Both read the same
layout, but the verdict was not taken as clean, and the slice was judged again in run 27 from a clean checkout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 B0 slice, 1.111 ns (run 23)
     - grade slice, 158.112 um (first sign-off)
     - grade slice, release outline (second sign-off)
   * - setup at SS
     - +70.2 ps
     - +76.0 ps
     - +113.7 ps
   * - hold at FF
     - +8.4 ps
     - +6.7 ps
     - +3.2 ps
   * - drop, VDD
     - 0.70%
     - 0.68%
     - see run 27
   * - power on the workload at TT
     - 68.6 mW
     - 73.4 mW
     - 73.4 mW
   * - cells, routed (fillers and taps aside)
     - 16,587
     - 16,427
     - see run 27
   * - SLVT share and its leakage at TT (``make slvt_share``)
     - 0.2%, 1.5 of 4.4 uW
     - 3.4%, 14.6 of 17.6 uW
     - see run 27
   * - mean register arrival from the clock pin, SS and FF (``make clock_skew``)
     - 201 ps, 114 ps
     - 200 ps, 110 ps
     - 206 ps, 112 ps

The worst setup path is the scan output, whose 689 ps budget leaves the slice 281 ps, and the worst hold path a
bundle input, which at the top comes from the issue register across the spine. The leakage figures are the kit's
state-averaged cell leakage at TT for the standard cells alone; the sign-off power adds the macros. The five
surviving mutants are those of release 1.0's B0 slice: four hold the stall term of a latch enable at a constant,
which no port shows, and one inverts a bit of ``operand_load_a``'s reset value, which the first load overwrites.
The testbench is held by the specification in this job, so they stay listed.

The project's checks on the first sign-off's slice passed: floorplan and scan, scan shift through its 3 chains, the
four-state reset simulation, and the view check (views within 0.56 ps of the netlist at SS and FF). The report
lines of the first sign-off are in ``runs/reports/rf_slice_1ghz_record_run25.txt``.
