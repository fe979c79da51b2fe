Run 7: first whole sign-off run of the top
==========================================

Commit ``e0d868b`` for the design and ``eec3e25`` for the layout of run 6, with the slice of
run 5 (signed off) as the hardened block. The report's lines as far as the run had come are in
``runs/reports/cavern_signoff_run7.txt``.

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 280 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring_rst_sync.rst_n_sync (ring_clk)
           to u_ring_run_sync.meta (clk)
   FAIL  electrical   11 of 13 items passed, 870 s
           fail slew/func/SS: 14 pins over; worst hold31270/A 0.352 ns (at most 0.32), output9406/A 0.3504 ns
   FAIL  slack        39 of 42 items passed, 875 s
           fail setup/func/SS: -0.14265 ns (at least 0), wb_mask[4] to u_slice0/wb_mask[4]
           fail output_setup/func/SS: -0.38946 ns (at least 0), u_slice0/opd_data[642] to opd_data[642]
           fail output_setup/func/TT: -0.12119 ns (at least 0), u_slice0/opd_data[642] to opd_data[642]
   FAIL  ir           0 of 2 items passed, 1748 s
           fail drop/VDD: 21.962 % (at most 2), 154 mV at u_slice0 (137.16, 114.837)
           fail drop/VSS: 22.062 % (at most 2), 154 mV at u_slice1 (306.504, 114.453)

Passed: lock, size, structure, design, bench, coverage, equiv, rtl, gatesim, placement, grid,
parasitics, corners, macros, routing, power and lvs.

Crossings. The ring reset's synchronizer into ``clk``, added when a ring reset was made to clear
the slices' collision bits, had no entry. It is now listed as a synchronizer, and
``--only crossings`` passes with it (build of the same commit).

Slack and slew. These are the port paths of slice 0 that run 6 describes: hold and port buffers
placed in the spine, with long wires over the slice to the die pins. The same 14 pins break the
0.32 ns slew limit.

IR drop. The top reads 154 mV at the slices' supply pins against 2% (14 mV). The slice alone
drops 0.69% when fed on its M6 pins, so the loss is in the top's grid between the M9 feed points
and the slices' M6 pins through M7, which the top's power-grid script must strengthen (more and
wider M7 straps over the slices and vias onto every M6 pin strap).

The timing audit behind the ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` checks runs
over 8,400 ports. In an earlier run it passed its time-out of an hour, so the top's configuration
now sets ``patience = 3``. Every miss above stands in ``signoff/pending`` with its figure.
