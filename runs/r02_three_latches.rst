Run 2: three reuse latches per bank, scan pipeline at the spine head
=====================================================================

Commit ``3fcb711``. Two changes since run 1.

Sizing. The slice was synthesized with one, two and three reuse latches per bank to find the
value nearest the 24,000-cell estimate of a slice:

.. list-table::
   :header-rows: 1

   * - ``REUSE_PER_BANK``
     - cells
     - registers
     - slack at 1111 ps (synthesis estimate)
   * - 1
     - 7,219
     - 1,700
     - +68
   * - 2
     - 9,381
     - 2,244
     - +59
   * - 3
     - 12,303
     - 2,788
     - +49

Three is nearest, so the package now sets ``REUSE_PER_BANK`` = 3. The whole design then counts
about 8 x 12,200 + 20,200 = 118,000 cells at synthesis, against the estimate of 209,000. The
slice is register-bound (latches, operand and writeback registers), and its crossbar maps to
three gate levels a bit, which is far smaller than the estimate assumed. No logic was added to
reach a size.

Scan pipeline. The spine-head registers on the slice chains took the scan ports from -186.9 ps
to met. The worst func-mode path is now the select loop's hit-discard path:

.. code-block:: text

   func mode
   ss setup wns -13.1 tns -46.1 hold wns 20.3
   -13.1   29  u_sched.age_q[2][3]$_DFFE_PP_ -> u_sched.buf_hit[2][3][1]$_DFF_P_

This path runs from the age order through the two picks, the grants and the latch update into
the per-warp hit bits that a reloaded latch discards. It is 29 cells deep and within the bar of
-56 ps for placement.

.. list-table::
   :header-rows: 1

   * - level
     - WNS SS before
     - WNS SS after
     - slice outline
   * - rf_slice
     - +116.7
     - +70.4
     - 157.2 x 63.7 um
   * - cavern
     - -186.9
     - -13.1
     - die 720.1 x 143.6 um
