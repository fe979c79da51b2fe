Run 1: first placement of both levels
=====================================

Commit ``0b56a58``, ``REUSE_PER_BANK`` = 2, 8 threads. Both levels went from RTL to placement in
about four minutes. The slice outline came out of the synthesized area at 48% utilization as
149.5 x 60.5 um, against 164 x 66 um in the first floorplan, because synthesis counted 9,797 cells
in a slice rather than about 24,000.

The slice met timing with margin. At the top every functional path met (+12.2 ps with the scan
ports cut out of the report), but the scan ports did not: the func-mode summary of the top read
-186.9 ps worst slack and -1,697 ps total at SS, +27.7 ps at FF, and hold +34.9 ps (SS) and
+12.6 ps (FF). That report was overwritten by the next run, so its lines are not quoted here.

The failing paths ran between the scan ports and slices 2, 3, 6 and 7 (``scan_out[9..11]`` and
``scan_out[21..23]`` among them), each through 15 to 16 repeaters. The slice chains ran straight from the west-edge scan ports to the slices, up to 600 um along the
spine, under the func-mode port budgets of 500 and 610 ps. In func mode these are still timed
paths, because the scan flops' SI arcs have no condition on SE. No repair can close 600 um of wire
in 500 ps, and the flow had to cut the scan ports out of setup repair to reach the functional
paths at all.

Fix: a register at each end of every slice chain in the spine head (``scan_pipe_in`` and
``scan_pipe_out_q``), 48 flops in all. The scan ports then see a flop next to the west edge and
the 600 um run becomes a flop-to-flop path with a whole cycle. See run 2.

.. list-table::
   :header-rows: 1

   * - level
     - cells (synthesis)
     - cells (placed)
     - WNS SS
     - hold FF
   * - rf_slice
     - 9,797
     - 12,198
     - +116.7
     - -0.4
   * - cavern
     - 18,760
     - 32,837
     - -186.9
     - +12.6

Hold is shown at ideal clocks only. The -0.4 ps at FF is into the macros' input pins, which the
clock tree and hold repair of a later stage handle.
