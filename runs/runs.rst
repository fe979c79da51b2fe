Runs
====

Each row is one run of the flow from a clean build folder at the commit named. Slack is in ps at
SS in func mode, hold is the worst of SS and FF, both with ideal clocks and estimated wires until
the clock tree is built, and from the flow's own reports after routing. Area is placed
standard-cell area (macros and slices aside). Overflow counts global-route tracks over capacity and
DRC the detailed router's violations, both empty until routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - ``0b56a58``
     - rf_slice
     - place
     - +116.7
     - 0
     - -0.4
     -
     -
     - 1,894
     - :doc:`r01_first_placement`
   * - 1
     - ``0b56a58``
     - cavern
     - place
     - -186.9
     - -1,697
     - +12.6
     -
     -
     - 4,257
     - :doc:`r01_first_placement`
   * - 2
     - ``3fcb711``
     - rf_slice
     - place
     - +70.4
     - 0
     - -0.2
     -
     -
     - 2,348
     - :doc:`r02_three_latches`
   * - 2
     - ``3fcb711``
     - cavern
     - place
     - -13.1
     - -46.1
     - +5.1
     -
     -
     - 4,446
     - :doc:`r02_three_latches`
   * - 3
     - ``fa7e340``
     - rf_slice
     - place
     - +70.4
     - 0
     - -0.2
     -
     -
     - 2,348
     - :doc:`r03_kept_synchronizer`
   * - 3
     - ``fa7e340``
     - cavern
     - place
     - +71.0
     - 0
     - +3.1
     -
     -
     - 4,555
     - :doc:`r03_kept_synchronizer`
   * - 4
     - ``e205b0b``
     - rf_slice
     - final (GDS)
     - +79.9
     - 0
     - +8.9
     - 2
     - 0
     - 2,519
     - :doc:`r04_slice_to_gds`
   * - 5
     - ``e205b0b``
     - rf_slice
     - sign-off
     - +97.1
     - 0
     - +8.2
     - 2
     - 0
     - 2,519
     - :doc:`r05_slice_signoff`
   * - 6
     - ``eec3e25``
     - cavern
     - final (GDS)
     - -430.5
     - -2,314
     - +6.2
     - 768
     - 0
     - 6,327
     - :doc:`r06_top_to_gds`
   * - 7
     - ``e0d868b``
     - cavern
     - sign-off
     - -389.5
     - -1,810
     - --
     - 768
     - 0
     - 6,327
     - :doc:`r07_top_signoff`
   * - 8
     - ``c9b9a40``
     - cavern
     - sign-off, slack and IR only
     - +33.2
     - 0
     - +6.6
     - 103
     - 0
     - 6,395
     - :doc:`r08_top_hold_window`
   * - 9
     - ``1bbcfdd``
     - cavern
     - sign-off
     - +24.2
     - 0
     - +12.1
     - 121
     - 0
     - 6,066
     - :doc:`r09_top_signoff`
   * - 10
     - ``88a442f``
     - rf_slice
     - sign-off
     - +71.0
     - 0
     - +8.0
     - 5
     - 0
     - 2,527
     - :doc:`r10_slice_grid_fix`
   * - 11
     - ``fd9621c``
     - cavern
     - sign-off, slack and DRC only
     - -7.5
     - -35.3
     - +12.2
     - 216
     - 0
     - 6,133
     - :doc:`r11_top_on_new_slice`
   * - 12
     - ``8f8b9a4``
     - rf_slice
     - B0 ECO
     - +46.2
     - 0
     - +7.5
     -
     - 0
     - 2,527
     - :doc:`r12_b0_eco`
   * - 12
     - ``8f8b9a4``
     - cavern
     - B0 ECO
     - +7.5
     - 0
     - +10.0
     -
     - 0
     - 6,133
     - :doc:`r12_b0_eco`
   * - 13
     - ``f8d378e``
     - both
     - trial, sign-off ``ir`` only
     -
     -
     -
     -
     -
     -
     - :doc:`r13_ir_split`
   * - 14
     - ``465e187``
     - cavern
     - sign-off, slack and electrical only
     - +45.2
     - 0
     - +10.3
     - 127
     - 0
     - 5,731
     - :doc:`r14_top_clock_trunk`
   * - 15
     - ``882afb9``
     - rf_slice
     - sign-off, whole run
     - +71.0
     - 0
     - +8.0
     - 5
     - 0
     - 2,527
     - :doc:`r15_slice_signoff`
   * - 16
     - ``2cf169a``
     - cavern
     - sign-off, whole run
     - +43.1
     - 0
     - +13.3
     - 157
     - 0
     - 5,995
     - :doc:`r16_top_signoff`
   * - 17
     - ``ef0dafd``
     - rf_slice
     - sign-off, whole run
     - +71.0
     - 0
     - +8.0
     - 5
     - 0
     - 2,527
     - :doc:`r17_slice_pins_in_pieces`
   * - 18
     - ``ef0dafd``
     - cavern
     - sign-off, whole run
     - +43.1
     - 0
     - +13.3
     - 157
     - 0
     - 5,995
     - :doc:`r18_top_signoff_pass`
   * - 19
     - ``0dc356d``
     - rf_slice B0
     - sign-off, whole run
     - +70.2
     - 0
     - +8.4
     -
     - 0
     - 2,527
     - :doc:`r19_b0_signoff`
   * - 19
     - ``0dc356d``
     - cavern B0
     - sign-off, 18 checks
     - +43.1
     - 0
     - +13.3
     -
     - 0
     - 5,995
     - :doc:`r19_b0_signoff`
   * - 20
     - ``5ad74a5``
     - rf_slice
     - release sign-off, clean checkout
     - +71.0
     - 0
     - +8.0
     -
     - 0
     - 2,527
     - :doc:`r20_release_signoff`
   * - 20
     - ``5ad74a5``
     - cavern
     - release sign-off, clean checkout
     - +43.1
     - 0
     - +13.3
     -
     - 0
     - 5,995
     - :doc:`r20_release_signoff`
   * - 20
     - ``5ad74a5``
     - rf_slice B0
     - release sign-off, clean checkout
     - +70.2
     - 0
     - +8.4
     -
     - 0
     - 2,527
     - :doc:`r20_release_signoff`
   * - 21
     - ``5ad74a5``
     - cavern B0
     - sign-off, whole run, recorded
     - +43.1
     - 0
     - +13.3
     -
     - 0
     - 5,995
     - :doc:`r20_release_signoff`
   * - 22
     - ``2becb41``
     - cavern B0
     - release sign-off, clean checkout
     - +43.1
     - 0
     - +13.3
     -
     - 0
     - 5,995
     - :doc:`r20_release_signoff`
   * - 23
     - ``ef40de5``
     - rf_slice
     - release sign-off, one make signoff, clean checkout
     - +71.0
     - 0
     - +8.0
     -
     - 0
     - 2,527
     - :doc:`r23_make_signoff_release`
   * - 23
     - ``ef40de5``
     - cavern
     - release sign-off, one make signoff, clean checkout
     - +43.1
     - 0
     - +13.3
     -
     - 0
     - 5,995
     - :doc:`r23_make_signoff_release`
   * - 23
     - ``ef40de5``
     - rf_slice B0
     - release sign-off, one make signoff, clean checkout
     - +70.2
     - 0
     - +8.4
     -
     - 0
     - 2,527
     - :doc:`r23_make_signoff_release`
   * - 23
     - ``ef40de5``
     - cavern B0
     - release sign-off, one make signoff, clean checkout
     - +43.1
     - 0
     - +13.3
     -
     - 0
     - 5,995
     - :doc:`r23_make_signoff_release`
   * - 24
     - ``2f41175``
     - cavern B0 (release 1.0) at 1.000 ns
     - flat timing of the release layouts by path class
     - -75.2
     - -10,001
     - +12.4
     -
     -
     - 5,995
     - :doc:`r24_release_at_1ghz`
   * - 25
     - ``7ec896d``
     - rf_slice 1 GHz
     - sign-off, 158.112 um outline (dropped)
     - +76.0
     - 0
     - +6.7
     -
     - 0
     - 2,529
     - :doc:`r25_slice_1ghz_signoff`
   * - 25
     - ``2dbf2a6``
     - rf_slice 1 GHz
     - sign-off, release outline
     - +113.7
     - 0
     - +3.2
     -
     - 0
     - 2,518
     - :doc:`r25_slice_1ghz_signoff`
   * - 26
     - ``7ec896d``
     - cavern 1 GHz
     - route, second layout (release tree); sign-off slack only
     - +45.5
     - 0
     - +7.9
     -
     - 0
     - 5,305
     - :doc:`r26_top_1ghz`
   * - 26
     - ``4b5b741``
     - cavern 1 GHz
     - route, third layout (balanced tree)
     - +32.9
     - 0
     - +8.0
     -
     - 0
     - 4,984
     - :doc:`r26_top_1ghz`
   * - 26
     - ``4d5bb91``
     - cavern 1 GHz
     - route, fourth layout (release outline)
     - +25.6
     - 0
     - +7.1
     -
     - 0
     - 4,884
     - :doc:`r26_top_1ghz`
   * - 27
     - ``2dbf2a6``
     - rf_slice 1 GHz
     - release sign-off, one make signoff_1ghz, clean checkout
     - +113.7
     - 0
     - +3.2
     -
     - 0
     - 2,518
     - :doc:`r27_signoff_1ghz`
   * - 27
     - ``2dbf2a6``
     - cavern 1 GHz
     - sign-off with --record, one make signoff_1ghz, clean checkout
     - +38.6
     - 0
     - +6.7
     -
     - 0
     - 4,883
     - :doc:`r27_signoff_1ghz`
   * - 29
     - ``588b21c``
     - rf_slice 1 GHz
     - release sign-off, one make signoff_1ghz, clean checkout
     - +113.7
     - 0
     - +3.2
     -
     - 0
     - 2,518
     - :doc:`r29_signoff_1ghz_release`
   * - 29
     - ``588b21c``
     - cavern 1 GHz
     - release sign-off, one make signoff_1ghz, clean checkout
     - +38.6
     - 0
     - +6.7
     -
     - 0
     - 4,883
     - :doc:`r29_signoff_1ghz_release`
   * - 30
     - ``588b21c``
     - rf_slice B0 (release 1.0)
     - sign-off's power check alone on the workload: 68.58 mW
     -
     -
     -
     -
     -
     - 2,527
     - :doc:`r30_power_release_b0`
   * - 30
     - ``588b21c``
     - cavern B0 (release 1.0)
     - sign-off's power check alone on the workload: 9.86 mW own cells, 558.48 mW with the slices
     -
     -
     -
     -
     -
     - 5,995
     - :doc:`r30_power_release_b0`
   * - 31
     - ``7cc17d2``
     - rf_slice low-power
     - final, gated macro clocks and the budgets from the build's top (last of several slices)
     - +55.9
     - 0
     - +8.9
     - 2
     - 0
     - 2,511
     - :doc:`r31_lp_layouts`
   * - 31
     - ``d8d953c``
     - cavern low-power
     - final, grade's tree, repair of hold misses only, trunk lines, 20 ps setup margin (last of five tops)
     - +19.3
     - 0
     - +1.5
     - 459
     - 0
     - 4,877
     - :doc:`r31_lp_layouts`
   * - 32
     - ``7cc17d2``
     - rf_slice low-power
     - whole sign-off, ``--record``: SIGNOFF PASS, 44.14 mW
     - +71.8
     - 0
     - +9.1
     -
     - 0
     - 2,511
     - :doc:`r32_lp_record`
   * - 32
     - ``d8d953c``
     - cavern low-power
     - whole sign-off, ``--record``: SIGNOFF PASS, 362.32 mW
     - +44.1
     - 0
     - +3.1
     -
     - 0
     - 4,877
     - :doc:`r32_lp_record`
   * - 33
     - ``b9f0e07``
     - rf_slice low-power
     - release sign-off, one make signoff_lp, clean checkout: SIGNOFF PASS
     - +71.8
     - 0
     - +9.1
     -
     - 0
     - 2,511
     - :doc:`r33_signoff_lp_release`
   * - 33
     - ``b9f0e07``
     - cavern low-power
     - release sign-off, one make signoff_lp, clean checkout: SIGNOFF PASS
     - +44.1
     - 0
     - +3.1
     -
     - 0
     - 4,877
     - :doc:`r33_signoff_lp_release`
   * - 34
     - ``e5f35d4``
     - cavern RTL (A0, B0, low-power)
     - testbench with ``ring_clk`` at 50 and 33.3 MHz: 12/12 and 11/12 pass, the miss the bench's own
     -
     -
     -
     -
     -
     -
     - :doc:`r34_ring_clock`
