Run 13: the top's static drop split by layer, and the slice's pins in pieces
============================================================================

Commit ``f8d378e``. The drop of the top was split by layer on the layout of run 16, where sign-off reads 3.59% on
VDD and 3.67% on VSS against the top's 2%. The fix changes the slice's grid script. Both levels were built with it
from synthesis to GDS in a trial folder, and the top was judged there with ``--only ir``.

Cause
-----

Sign-off sees each slice as its abstract. It ties the slice's supply pin to one node at the centre of each pin
shape and draws the slice's power there. Every M6 strap of the slice was one pin shape, so each slice took its
98 mA per rail from the middle of its eight straps of that rail, in one column. The current file of the check
shows it. Beside the middle of slice 5 a strap carries 12 mA on its M6, and 10 um along the same strap less than
0.1 mA. In the slice itself the M5 straps load the M6 straps along their whole length.

That column is what the top's grid could not carry. We reran the drop analysis of the open tools on the run 16 DEF
with the feed points, the instance powers and the resistances that sign-off uses. It gives 25.2 mV on VDD and
25.7 mV on VSS, as run 16 does. Pins of zero current, placed on M6 to M9 along the path, then give the voltage at
each level. The table gives the mean over the 16 V6 arrays next to the pin centres, and over the crossings above
them.

.. list-table:: Drop at the worst slice, from its pin centres up to the feed points (mV)
   :header-rows: 1

   * - part
     - VDD, ``u_slice4``
     - VSS, ``u_slice1``
   * - slice M6 pin, from the shape's centre to the nearest V6 arrays
     - 8.7
     - 8.6
   * - V6 arrays onto the pins
     - 1.4
     - 1.4
   * - M7, from the arrays to the M8 straps
     - 1.9
     - 1.8
   * - V7
     - 0.1
     - 0.1
   * - M8, to the nearest M9 straps
     - 1.1
     - 0.9
   * - V8
     - 0.0
     - 0.0
   * - M8 and M9, from the slice's middle to the pads
     - 12.0
     - 12.8
   * - top in all
     - 25.2 (3.60%)
     - 25.7 (3.67%)
   * - inside the slice (run 15)
     - 4.9 (0.70%)
     - 4.5 (0.64%)

The feed points themselves are ideal in the check, so the pads' share sits in the M8 and M9 row. The largest term is
the spreading from the slice's middle column through M8 and M9 to the pads, whose bumps lie 18 to 24 um from that
column for the worst slices. The next is the 0.9 to 1.2 um of 0.288 um M6 between the pin centre and the V6 arrays
on either side. Both come from the column. Taking one layer at a time as nearly ideal in the same analysis gives the
same order on VDD: with M6 ideal the top reads 1.2 mV, with M8 ideal 12.5, M7 20.5, M9 21.6, V7 22.4, V8 22.6 and V6
23.9.

The grid has every via the rules allow. Each crossing of a top M7 strap with a slice pin holds a full 4 x 7 array
of V6 (9,248 of them, and 48 narrower ones at the slices' ends), each M7 and M8 crossing 26 x 7 cuts of V7, and
each M8 and M9 crossing 17 x 18 of V8.

Each slice draws 68.58 mW (run 15): 64.06 mW in its eight macros (5.0 mW each from Liberty and 3.0 mW of fixed
macro power), 1.89 mW combinational, 1.66 mW sequential and 0.97 mW in its clock tree. The current itself is
therefore set by the macro model and cannot be reduced in the layout.

Attempts
--------

1. Wider pin straps. M6 takes 0.544 um at most. The slice's abstract was widened to that in a scratch copy, with
   the strap pairs moved apart, and the top analysed on it. The M6 term falls from 8.7 to 4.6 mV, but the spreading
   of the column stays, and the top reads 19.6 mV (2.80%) on VDD and 20.1 mV (2.87%) on VSS. A real change would
   also give up M6 tracks in the slice. Not kept.
2. The slice's pins in pieces. The slice's grid script now writes each M6 strap as pieces one M5 strap pitch long
   (5.4 um), 29 a strap, after the grid is built. The metal is unchanged, and the analysis then takes each slice's
   current along the full width of its straps, as the slice draws it. Kept.

Where a top M7 strap crosses the joint between two pieces, the top's grid puts one narrower V6 array on one side,
12 to 24 cuts where 28 stood. That happens at 848 of the 9,296 arrays, and the V6 cuts onto the slices fall by 3%.

Results
-------

The trial slice gives the same flow timing at its final stage as the slice of run 15 (+46.4 ps at SS). Its own
``--only ir,grid,lvs`` run in the trial folder passes at the figures of run 15. The top was judged with a
configuration of its own that names the trial files and counts each slice at 68.579 mW (``power.macro_mw``), because
the trial slice has no whole sign-off run.

.. code-block:: text

   trial slice:  PASS  ir  drop/VDD 0.69614 %, 4.87 mV at rebuffer648 (57.078, 25.65)
                           drop/VSS 0.64357 %, 4.5 mV at rebuffer648 (57.078, 25.92)
                           VDD over its 232 pin shapes on M6; VSS over its 232 pin shapes on M6
   trial top:    drop/VDD 0.32271 % (at most 2), 2.26 mV at clkbuf_leaf_14_clock_0_local_out (216.918, 120.69)
                 drop/VSS 0.39329 % (at most 2), 2.75 mV at clkbuf_leaf_14_clock_0_local_out (216.918, 120.42)

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - wider pins (scratch)
     - pins in pieces (trial)
   * - top VDD
     - 3.59% (25.2 mV at ``u_slice4``)
     - 2.80% (19.6 mV)
     - 0.32% (2.26 mV at a top clock buffer)
   * - top VSS
     - 3.67% (25.7 mV at ``u_slice1``)
     - 2.87% (20.1 mV)
     - 0.39% (2.75 mV at the same buffer)
   * - worst slice pin node, VDD and VSS
     - 25.2 and 25.7 mV
     - 19.6 and 20.1 mV
     - 1.2 and 1.5 mV
   * - top and slice added, VDD
     - 4.29%
     - 3.50%
     - 1.02%
   * - top and slice added, VSS
     - 4.31%
     - 3.51%
     - 1.03%

With the pieces the worst node is one of the top's own cells, and the largest part of the top's drop is the M1 to
M5 path to them. The two levels add to about 1% on each rail, against 3%.

Runs and their times: ``--only ir`` of the top took 25 minutes (1,489 s in the check) and the trial top 21 minutes,
one at a time. A first ``--only ir`` of the top ran while the only slice run on this machine was a partial one
(``--only power``). It counted the slices at 0 W without a note and passed at 0.48% and 0.46%, so the top's drop
is judged only after a whole run of the slice on the same GDS.

Not done
--------

The slice must be built again and pass a whole sign-off run, and the top must then be built on its views and pass
its own. The trial top passed no other check: its DRC with the narrower V6 arrays at the joints, and its power with
the slice's own figures, wait for that run. The bump plan and the top's grid are unchanged, and the feed points
written from the trial grid equal ``signoff/cavern_power.toml``.
