Run 14: the top's clock trunk, and views and flat timing on sign-off's terms
==============================================================================

Commits ``9454de7`` to ``465e187``, built in a trial folder with ``make LEVEL=cavern BUILD=build/cavern_ct`` on the
slice of run 10. Three sign-off runs with ``--only slack,electrical`` judged the steps, and flat timing ran on the
last one. This run replaces the top's default clock tree, which was the cause of the setup miss of run 11, of most
of the top's hold buffers and of the flat-timing hold miss of run 9.

Cause
-----

The tree builder took the clock from the west edge along the whole spine, about 708 ps at SS and 429 ps at FF to the
top's registers. Port budgets count from the mean arrival and have a minimum of 0 at the die pins, so every port
path launches at the reference register's early arrival (0.95 of the insertion) and is captured near the late one
(1.05). That window of a tenth of the insertion, 71 ps at SS, was filled with hold buffers at every input of the top
and of the slices: 3,338 at the tree stage, 6,057 at global route and 7,178 in the ECO. On ``wb_warp`` four hold
buffers and the port buffer stood in front of the slice pin, and setup missed by 7.5 ps (run 11).

Fix
---

- The clock pin moves to the north edge over the middle channel, and a script (``flow/clock_trunk.tcl``) builds an
  H-tree of BUFx12f (low threshold) with a double-width rule along the spine, with one tap between each column's
  two slice clock pins. The spine head and the spine's registers hang on branches of their own. The gated trees
  are built first, then the branches, and every branch is balanced with delay cells against the slices' registers.
- The slice's timing views are timed on the extraction that sign-off uses. The router's own extraction read the
  slice's output paths up to 6.6 ps slower in hold and 7.5 ps in setup. ``make view_check`` now finds the view and
  the netlist within 0.41 ps (setup) and 0.04 ps (hold) on every port at SS and FF.
- The ECO times the routed top on sign-off's extraction and keeps 10 ps of hold everywhere; the extra 15 ps at
  slice inputs is gone.
- Flat timing counts from the register that the top's sign-off took as reference, read from that run.

Two faults were found on the way. Built in one call, the gated trees were not balanced against the rest and came
200 ps late. And sign-off's timer dropped the wires of every trunk net, because each net had its buffer's name: it
took the net's inner nodes for pins of that instance (STA-1652). The trunk then looked ideal, its reference register
came 180 ps early at SS, and hold at ``wb_data`` missed by 2.7 ps at FF. The nets are now named apart.

Results
-------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 399 s
   PASS  slack        42 of 42 items passed, 399 s
   PASS  setup/func/SS: 0.045167 ns (at least 0), u_sched.age_q[0][11]$_DFFE_PP_/QN to u_sched.buf_hit[14][1][1]$_DFF_P_/D
   PASS  hold/func/FF: 0.010317 ns (at least 0), dec_op[49] to u_queue.entry_op[0][49]$_DFFE_PP_/D
   PASS  output_hold/func/FF: 0.046013 ns (at least 0), u_sched.pipe_op[2][1][38]$_DFF_P_/QN to iss_op[134]
   figures: period_ns=1.111 setup_slack_ns=0.045167 hold_slack_ns=0.010317

.. list-table:: Default tree (today's rebuild of the run 11 flow) against the trunk
   :header-rows: 1

   * - figure
     - default tree
     - trunk
   * - mean register arrival, SS / FF (late, ps)
     - 707.7 / 428.8
     - 413.7 / 255.6
   * - skew, SS / FF (ps)
     - 38.3 / 42.8
     - 35.9 / 51.2
   * - port registers farthest from the mean, SS / FF (ps)
     - -31.5 / -34.1
     - -22.1 / -31.5
   * - derate window at the ports, SS / FF (ps)
     - 71 / 43
     - 41 / 26
   * - hold buffers: tree stage, global route, ECO
     - 3,338 / 6,057 / 7,178
     - 489 / 3,860 / 6,905
   * - top cells after routing
     - 54,567
     - 48,892
   * - sign-off setup at SS (ps)
     - -7.5 (run 11)
     - +45.2
   * - sign-off hold (ps)
     - +12.2 (run 11)
     - +10.3 at FF on ``dec_op``
   * - flat timing, func and shift: setup SS, hold SS, hold FF (ps)
     - +46.1, +2.3, -5.8 (run 9)
     - +40.5, +33.5, +10.3

The worst setup path is now the select loop (``age_q`` to ``buf_hit``) and the worst hold a ``dec_op`` input of the
input queue. The ``wb_``, ``opd_`` and ``dec_`` paths all pass: the worst ``wb_`` setup is +222.7 ps at TT and the
worst operand output hold +46.0 ps at FF.

Not run on this layout: every check but slack and electrical; the IR rows stand on the grid of run 9. FF skew grew
from 43 to 51 ps because the gated trees, balanced at SS, come later at FF. Most of the ECO's hold buffers keep its
10 ps margin at endpoints that already meet hold, and the scan shift paths between gated and free registers take
the rest.
