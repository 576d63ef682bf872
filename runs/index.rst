Runs of amrum_spf
=================

Each row is one run of the flow on the full design at GROUPS = 32 and the
909 ps core clock. Slacks are at SS (0.63 V, 100 C) with 5% OCV and the 27 ps
setup uncertainty. Before the clock tree, clocks are ideal and parasitics are
placement estimates. A dash means the stage was not reached.

``runs/signoff.csv`` is written by ``signoff run --record``; the one committed
holds r37's whole runs of all three levels (``amrum_spf``, ``amrum_spf_eco``
and ``amrum_spf_v2``, on the RTL of commit 71e9193, built in one chain from
an empty build folder), in rows of their names.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - 9544dc3
     - detailed placement
     - -111.9
     - -2,891.4
     - -16.9 (ideal clock)
     - \-
     - \-
     - 7,606
     - :doc:`r01_first_placement`
   * - r02
     - 90d78ac
     - detailed placement
     - -6.5
     - -27.7
     - -16.1 (ideal clock)
     - \-
     - \-
     - 7,881
     - :doc:`r02_placement_after_rtl_fix`
   * - r03
     - 90d78ac
     - global route (stopped)
     - -26.7
     - -130.7
     - -66.8 (FF)
     - 76 (probe)
     - \-
     - 9,200
     - :doc:`r03_clock_tree_and_global_route`
   * - r04
     - df82012
     - detailed placement
     - -13.0
     - -29.4
     - 0.1 (ideal clock)
     - \-
     - \-
     - 8,104
     - :doc:`r04_wider_channels`
   * - r05
     - 292283a
     - detailed placement
     - -29.9
     - -161.5
     - -16.1 (ideal clock)
     - \-
     - \-
     - 7,822
     - :doc:`r05_channels_17um`
   * - r06
     - 292283a
     - global route (stopped)
     - -163.7
     - -8,603.7
     - -86.2 (FF)
     - 190 on M6 (probe)
     - \-
     - 9,135
     - :doc:`r06_old_tree_on_17um`
   * - r07
     - 585eee3
     - clock tree, global route started
     - -63.7
     - -1,187.2
     - -2.0 (FF)
     - 317 on M6 (probe)
     - \-
     - 8,411
     - :doc:`r07_balanced_tree`
   * - r08
     - 87131ca
     - clock tree, global route probe
     - 0.0
     - 0.0
     - 1.8 (FF)
     - 202 on M6 (probe)
     - \-
     - 8,400
     - :doc:`r08_banks_under_lane6`
   * - r09
     - 3c7bfb5
     - global route
     - -53.5
     - -784.0
     - -1.6
     - 0
     - \-
     - 8,400
     - :doc:`r09_global_route`
   * - r10
     - not committed
     - global route
     - -86.4
     - -1,474.3
     - -9.4
     - 0
     - \-
     - 8,562
     - :doc:`r10_word_register`
   * - r11
     - 3a9f30d
     - detailed route (stopped)
     - 0.0 (global route)
     - 0.0 (global route)
     - 8.1
     - 0
     - 379 (iteration 9)
     - 8,370
     - :doc:`r11_detailed_route`
   * - r12
     - f0e398c
     - global route
     - 0.0
     - 0.0
     - 8.0
     - 0
     - \-
     - 8,384
     - :doc:`r12_clock_balance`
   * - r13
     - f0e398c
     - detailed route, 2 iterations (stopped in fill)
     - \-
     - \-
     - \-
     - 0
     - 4,490 (1,341 Rect Only)
     - 8,384
     - :doc:`r13_router_markers`
   * - r14
     - 160ad48
     - detailed route, first iteration (stopped)
     - \-
     - \-
     - \-
     - 0
     - 20,266 after iteration 0, no Rect Only
     - 8,384
     - :doc:`r14_single_width_rule`
   * - r15
     - b0a07d2
     - GDS and whole sign-off (make)
     - +10.7 (SS, func)
     - 0.0
     - -1.0 (FF, func, 1 endpoint)
     - 0
     - 0 router markers; 610 deck markers
     - 8,211 (sign-off)
     - :doc:`r15_first_full_pass`
   * - r16
     - 1bcf960
     - global route (clock trial on r15's placement)
     - 0.0
     - 0.0
     - 0.8
     - 0
     - \-
     - 8,468
     - :doc:`r16_clock_groups`
   * - r17
     - c0a06f4
     - ECO on r15's routed database to GDS (trial, by hand)
     - met (SS, func)
     - 0
     - met (func, every corner)
     - \-
     - 0 router markers; deck not run
     - 33,563 with the macros
     - :doc:`r17_routed_eco`
   * - r18
     - 5103f40
     - global route (trial)
     - 0.0
     - 0.0
     - 9.5
     - 0
     - \-
     - 8,648
     - :doc:`r18_repair_margins`
   * - r19
     - af271a4
     - detailed route and whole sign-off; ECO stage stopped for memory
     - +16.4
     - 0
     - -3.4 (FF)
     - 0
     - 0 router markers; 0 deck markers
     - 8,460 (sign-off)
     - :doc:`r19_first_closure`
   * - r20
     - 7f5c74a, 2f0b740
     - detailed route, ECO by swaps alone, whole sign-off
     - +19.3
     - 0
     - +5.6 (FF)
     - 0
     - 0 router markers; 0 deck markers
     - 8,455 (sign-off)
     - :doc:`r20_closure`
   * - r21
     - 6077226, 8683181
     - detailed route, ECO by swaps, kit-update ECO, whole sign-off of both levels
     - +24.5
     - 0
     - +5.7 (FF)
     - 0
     - 0 router markers; 0 deck markers
     - 8,469 (sign-off)
     - :doc:`r21_closure`
   * - release 1.0
     - 70fd01e
     - everything from an empty build folder; whole sign-off of both levels under the release bars, SIGNOFF PASS both
     - +24.5
     - 0
     - +5.7 (FF)
     - 0
     - 0 router markers; 0 deck markers
     - 8,469 (sign-off)
     - :doc:`release_1_0`
   * - r22
     - ac83d2a
     - version 2: ECO to the repaired incremental global route (detailed route not completed)
     - +6.7 (global route estimate)
     - 0
     - +6.9 (FF)
     - \-
     - \-
     - 8,682 (placed)
     - :doc:`r22_v2_eco`
   * - r23
     - fe0a631
     - version 2: new cells cleared of held wires, repair in its own session, held route as obstructions (stopped at 135 markers, not converging)
     - +5.8 (global route estimate)
     - 0
     - +6.9 (FF)
     - \-
     - 135 router markers (route stopped)
     - \-
     - :doc:`r23_v2_held_route`
   * - r24
     - 5710a47
     - rebuilt start (the detailed route differs from release 1.0's); version 2 to a 12-iteration diagnostic route of the changed nets
     - +5.6 (global route estimate)
     - 0
     - +6.9 (FF)
     - \-
     - 147 router markers (12 iterations), 115 in one 10 um square
     - \-
     - :doc:`r24_v2_route_markers`
   * - r25
     - ff95dae
     - version 2 with the ECO's gates padded; route of the changed nets stopped at iteration 15
     - +5.7 (global route estimate)
     - 0
     - +6.9 (FF)
     - \-
     - 72 router markers (stopped, not converged)
     - \-
     - :doc:`r25_v2_padded_gates`
   * - r26
     - 286f752
     - rebuilt start (repeats release 1.0); version 2 with held wires merged per net; route of the changed nets stopped at iteration 18, not converged
     - +3.8 (global route estimate)
     - 0
     - +6.9 (FF)
     - \-
     - 39 router markers at iteration 16 (stopped, not converged)
     - \-
     - :doc:`r26_v2_merged_obstructions`
   * - r27
     - 16e3913
     - version 2 with the ECO's gates padded by six sites; route stopped at iteration 12, not converged; routing listed as pending
     - +7.2 (global route estimate)
     - 0
     - +6.9 (FF)
     - \-
     - 39 router markers at iteration 12 (stopped, not converged)
     - \-
     - :doc:`r27_v2_wider_padding`
   * - r28
     - 601946b
     - version 2 with M2 landings kept at the new gates' pins and new flops on clean sites; route stopped after 37 iterations, not converged
     - -7.9 (global route estimate)
     - -7.9
     - +5.1 (FF)
     - \-
     - 3 router markers from iteration 8 on (stopped, not converged)
     - \-
     - :doc:`r28_v2_pin_landings`
   * - r29
     - 344657b
     - version 2 with one delay pattern for a unit's new leaves; stopped at the start of the route
     - -7.6 (global route estimate)
     - \-
     - +5.1 (FF)
     - \-
     - \-
     - \-
     - :doc:`r29_v2_one_leaf_pattern`
   * - r30
     - 344657b
     - version 2 with free on-grid access points at ECO pins and faster twins for the counter's flops; route stopped, not converged
     - +7.2 (global route estimate)
     - 0
     - +5.1 (FF)
     - \-
     - 1 router marker from iteration 7 on (stopped, not converged)
     - \-
     - :doc:`r30_v2_grid_points_and_flop_twins`
   * - release 1.1
     - 7524c74
     - everything from an empty build folder beside the locked limits; whole sign-off of the first two levels under the release bars, SIGNOFF PASS both; version 2's held route left 1 marker after 64 iterations, so it has no database and no sign-off run
     - +24.5, +7.2 (kit update); version 2 +7.2 (global route estimate)
     - 0
     - +5.7, +6.9 (FF); version 2 +5.1 (FF, estimate)
     - 0
     - 0 router markers, 0 deck markers (first two levels); version 2: 1 router marker
     - 8,469 (sign-off)
     - :doc:`release_1_1`
   * - r31
     - 1854df0
     - version 2 on release 1.1's repaired database: held route ended at 20 iterations, one mend round (one gate moved, 7 nets routed again); first routed version-2 database
     - -22.0 (routed, kit update's extraction)
     - -389.9
     - +1.7 (FF)
     - \-
     - 0 router markers after the mend (1 after the route)
     - \-
     - :doc:`r31_v2_route_mend`
   * - r32
     - 6157e4f, 24c83ff, 708bb05
     - version 2 on release 1.1's repaired database: route and mend as r31, then the timing stage's 20 threshold-voltage swaps on the routed database; whole sign-off of the level with the project's checks
     - +3.2 (routed, kit update's extraction)
     - 0
     - +1.7 (FF)
     - \-
     - 0 router markers after the mend; deck passes (sign-off)
     - \-
     - :doc:`r32_v2_timing_swaps`
   * - r33
     - 1e04bb6
     - first level from the RTL with port copies of the core reset: route, ECO stage with new cells (82 router markers), then with swaps alone; whole sign-off FAIL on crossings alone
     - +17.5 (sign-off, SS)
     - 0
     - +1.6
     - \-
     - 0 router markers with swaps alone; deck passes (sign-off)
     - 8,495.4
     - :doc:`r33_reset_copies`
   * - r34
     - e1d6fde, 9e02e05, cefe3fb
     - first level from the RTL with one core reset synchronizer: route, ECO stage with register swaps and 4 new buffers, whole design routed again (the first ECO route, of the changed nets alone, stopped); whole sign-off FAIL on electrical alone (10 slew pins of one net after the new route), 27 passed
     - +9.3 (sign-off, SS)
     - 0
     - +4.8
     - 0
     - 0 router markers after 8 iterations of the ECO stage's route; deck passes (sign-off)
     - 8,476.8
     - :doc:`r34_one_reset_sync`
   * - r35
     - dd0358c, 4f07838
     - first level from the RTL with one core reset synchronizer: ECO stage with a 25% slew margin before its whole-design route and swaps after it; whole sign-off PASS; what-if -14.8 ps; kit-update ECO routed clean, its sign-off stopped with slack failed (-8.7 ps at SS)
     - +2.2 (sign-off, SS)
     - 0
     - +4.6
     - 0
     - 0 router markers after 8 iterations of the ECO stage's route; deck passes (sign-off)
     - 8,485.7
     - :doc:`r35_eco_slew_margin`
   * - r36
     - 2203fdd, ebce7ce
     - kit-update level on r35's database: constraints read between two readings of the extraction, as sign-off does; two hit_data clock leaves slowed by threshold-voltage swaps; swaps alone (4 cells); sign-off PASS amrum_spf_eco; what-if of the first level -3.9 ps in the new order; version 2 built on it: route clean, setup -15.3 ps at SS after swaps, sign-off FAIL (slack, frozen list, one M2 corner spacing)
     - +5.4 (sign-off, SS)
     - 0
     - +4.0
     - 0
     - no new route; deck passes (sign-off)
     - 8,485.7
     - :doc:`r36_kit_update_leaf_swaps`
   * - r37
     - 913ee93, 53f7d10
     - all three levels from an empty build folder; version 2 with the corner-spacing rule in its clearance check; sign-off PASS amrum_spf, amrum_spf_eco and amrum_spf_v2; what-if of the first level -1.9 ps
     - +3.4 (sign-off, SS); +6.8 kit update; +3.3 version 2
     - 0
     - +6.9; +6.3; +1.8
     - 0
     - deck passes (sign-off, all three levels)
     - 8,485.5
     - :doc:`r37_rebuild_and_v2_corner_spacing`
