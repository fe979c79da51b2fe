Run 26: the grade's top at 1.000 ns, with its clock tree balanced at SS and FF
==============================================================================

The top of the 1 GHz grade is stepping B0's RTL through the release flow with the grade's constraints and settings
(``make GRADE=1ghz top``, eight threads, 6 to 9 minutes from synthesis to GDS), over the slices of run 25. Four
layouts were made. The first two decided the timing closure and the ECO's hold margin, the third the clock tree of
the plan's section Clock trees of the grade, and the fourth is the third's flow on the slice with release 1.0's
outline, which run 27 signed off. The first three sit on the slice that was one width step too narrow, so their die
is 721.440 um wide.

Timing closure
--------------

Run 24 had found release 1.0's layouts 75 ps short at 1.000 ns in the select loop alone, on a path of 28 cells that
were already 43% SLVT, with 61 ps of the miss in the 5% derates. Synthesis for 1.000 ns and the flow's own setup
repair, which may swap cells to SLVT, closed it without further settings. Synthesis at 1.000 ns read -148 ps with
ideal clocks and fan-out wires, as release 1.0's synthesis had read -174 ps at 1.111 ns, and placement repair took
the top to +60.4 ps. After routing the flow read +30.5 ps on the first layout (which sat on the first, faulty slice
of run 25) and +32.6 ps on the second. The second layout's sign-off timing (``--only slack,electrical,clocks``, the
clocks item not awaited) gave +45.5 ps of setup at SS and +7.9 ps of hold at FF.

ECO hold margin
---------------

The grade's ECO keeps 3 ps of hold in hand where release 1.0's kept 10 ps (plan, section Hold margin of the ECO).
On the first layout the ECO added 2,155 cells, on the second 2,128, against 5,530 in release 1.0. On the third
layout's routed database a trial ECO at 10 ps (a scratch copy of the stage with only the margin changed) added
2,308 cells and the grade's 3 ps added 760, so the margin alone accounts for 1,548 cells there.

Clock tree
----------

The third and fourth layouts take the grade's tree: every branch fed from the root, one SLVT buffer family for the
gated and the free trees, SLVT trunk and delay cells, and branch delays chosen against the larger of the SS and FF
mismatches.

.. code-block:: text

   make GRADE=1ghz clock_skew (late arrival at the top's registers, ps)
                      flops     min    mean     max   skew
   second layout  ss   4152               377.4          25.1
                  ff   4152               235.6          36.8
   third layout   ss   4152   350.0   356.3   365.1   15.1
                  ff   4152   215.9   232.5   240.9   25.0
   fourth layout  ss   4152   354.8   376.2   386.8   32.0
                  ff   4152   220.6   243.3   251.4   30.9

Release 1.0 had 427.3 and 268.5 ps of mean arrival and 33.4 and 48.0 ps of skew. At the tree stage the branches
meet the slices' registers within 9 ps at SS and 7 ps at FF and the slice pins of both trunk halves within 0.4 ps,
but after routing the west half is again about 18 ps later on the third layout, and the fourth, whose tree stage was
as well balanced, routed to 32.0 and 30.9 ps of skew. The router takes the trunk's wide wires through the spine with
many jogs and vias, which the tree stage's estimate cannot see, so the routed skew is not yet under control: FF
skew is down from 48.0 to between 25 and 31 ps, and SS skew is not reliably below release 1.0's 33.4 ps. This stays
open. The figures of the second and third layouts come from the same script on those layouts before they were
replaced.

.. list-table:: Top cells (fillers and taps aside) and hold buffers, from each stage's DEF
   :header-rows: 1

   * - layout
     - hold buffers after the tree
     - after global route
     - after the ECO
     - top cells
     - SLVT share
   * - release 1.0 (run 23)
     - 642
     - 9,588
     - 15,118
     - 52,841
     - 6.3%
   * - grade, second layout
     - not kept
     - not kept
     - 5,701
     - 43,925
     - 10.1%
   * - grade, third layout
     - 350
     - 910
     - 1,670
     - 40,281
     - 11.7%
   * - grade, fourth layout
     - 372
     - 810
     - 1,227
     - 39,426
     - 12.1%

The fourth layout reads +25.6 ps of setup at SS and +7.1 ps of hold at FF in the flow's own timing after routing,
and its ECO added 417 cells. Its whole sign-off is run 27. A whole sign-off run of the third layout was started and
stopped when its die width was found wrong, so none of the third layout's sign-off figures is used. The layout
picture ``doc/images/cavern_1ghz_final.png`` is of the fourth layout.
