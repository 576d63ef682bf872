r33: the first level rebuilt with the core reset's port copies
===============================================================

Commit 1e04bb6, in which ``u_in_reset_sync`` and ``u_hit_reset_sync`` became
second stages fed from ``u_core_reset_sync``'s first stage, so that the port
gates of ``in_ready`` and ``hit_valid`` and the core logic take the core reset
at the same edge. In a clean clone with an empty build folder, ``make finish
eco-kit`` (the first targets of ``make signoff``) started at 20:46. The run
decided two things: the ECO stage's new cells cost a detailed route that
left 82 markers, and the copies fail the ``signoff`` crossings check. The RTL
was changed again at commit 71e9193 (one synchronizer, whose output gates the
ports); no layout of that RTL exists yet.

Stages of the first level
-------------------------

==================================  ==========================================
Step                                Figure
==================================  ==========================================
Synthesis                           40,411 cells (r21: 40,415), 31,367.9 um2;
                                    LVT 43.7%, RVT 53.2%, SLVT 3.1%
Floorplan, placement, tree, global  design area 31,922 / 33,013 / 33,774 /
route                               33,816 um2 (51%, 52%, 54%, 54%); 20:47
                                    to 21:13
Global route, flow's report         setup +13.3 ps (``u_hit_queue.hit_data[14]``),
                                    hold -2.8 ps, before repair
Detailed route                      0 markers after 6 iterations (19,760,
                                    2,878, 2,398, 121, 3, 0); 64 min, 28.2 GB
                                    peak (release 1.0: 7 iterations)
ECO stage, swaps                    6 setup and 10 hold swaps; then setup
                                    +17.5 ps, -2.2 ps on the kit update's
                                    extraction, hold +1.6 ps
==================================  ==========================================

First ECO stage: new cells and a route
--------------------------------------

As the stage stands (``ECO_SWAPS_ONLY=0``), the -2.2 ps on the kit update's
extraction called for new cells: 19 changed cells (15 of them swaps), 39
cells beside them moved, 93 nets routed again. Attempt 1 of the detailed
route stopped in its third iteration with DRT-1231 at
``u_window_and.cand_vector[40]/SI``, an untouched flop, and its five nets lost
their wires. Attempt 2 ended at 82 markers after 64 iterations (634 after the
first, then stuck at 82), 36 min, 31.0 GB peak. The final database of that
stage (setup +17.5 ps, hold +2.8 ps in the flow's report) kept the 82
markers: 61 metal spacing, 12 end-of-line keep-out, 6 shorts, 2 end-of-line
spacing and 1 cut spacing; 52 on M2, 27 on M1, 2 on M3 and 1 on V5. 57 of
them name a net of the upper clock tree (``clknet_0`` to ``clknet_3_*``, the
13 nets with the double-spacing rule), most often ``clknet_3_4_0_clk_core``
(13), ``clknet_3_7_0_clk_core`` (12) and ``clknet_3_5_0_clk_core`` (11),
spread from x = 233 to 313 um. The route before the stage had none. In r21
and both releases the stage met every target by swaps and routed nothing, so
this was its first route on the full design since r20. Why the markers sit on
the trunk nets, far from the changed cells, was not found; the trunk nets'
wires before and after the stage were not compared.

The kit-update ECO started on that database, could not recover the -2.2 ps by
swaps (hold +6.1 ps), placed 23 new or resized cells with 208 neighbours and
began a route of its own; it was stopped there.

Second ECO stage: swaps alone
-----------------------------

``make finish ECO_SWAPS_ONLY=1`` then ran the stage again with the same 16
swaps and no new cell, keeping the clean route: final database at 01:07,
setup +17.5 ps and hold +1.6 ps at the flow's corners, the kit update's
extraction still at -2.2 ps.

Sign-off of the first level
---------------------------

``make -k -j 9 signoff-run`` with the first level's project checks beside it
(``ECO_SWAPS_ONLY=1 SIGNOFF_JOBS=8``), from 01:08:

- **SIGNOFF FAIL amrum_spf**: 27 checks passed; crossings failed (7 of 8
  items); frozen, antenna, rebuilt, levels, faults and record not applicable.
  DRC (3 of 3), LVS (7 of 7), routing (5 of 5), equiv, rtl, gate simulation
  (20 of 20), slack (36 of 36), clocks, electrical, IR and power passed, in
  40 min.
- Figures: setup +17.5 ps at SS (``u_window_and.partial_sop`` to
  ``cand_window_any[5]``), hold +1.6 ps (worst corner), 62,691 timed
  endpoints, power 120.40 mW at SS on the workload, cell area 8,495.4 um2,
  40,411 cells at synthesis, wire length 521,437 um, ``scan_gbps`` 70.4.
  ``hit_valid``'s output path from ``u_hit_reset_sync`` had +82.2 ps of
  setup at SS; the path that replaces it, from ``core_rst_n``, has not been
  timed in a layout.
- ``--record`` wrote these 18 figures to the clone's ``runs/signoff.csv``.
  The committed file keeps r21's rows, since this run signs nothing off.

The crossings item that failed:

    fail reset/rst_core_n: rst_core_n to u_core_reset_sync.first_stage_n:
    stage 1 of 2 (u_core_reset_sync.first_stage_n) must feed one flip-flop of
    its own clock and nothing else, and feeds u_core_reset_sync.second_stage,
    u_hit_reset_sync.second_stage, u_in_reset_sync.second_stage

So the copies cannot stand, however they time. Commit 71e9193 removes them:
``core_rst_n`` gates both ports, and ``signoff run --only crossings`` on that
RTL's floorplan netlist passed 10 of 10 items.

The project's checks in the same run: ``clock-report`` PASS (insertion
331.1 / 255.5 ps and skew 60.0 / 37.5 ps at SS / TT, clock-pin slew 37.5 ps at
TT; the FF and the kit-update rows passed as well), ``check-floorplan`` PASS
(10 of 10; 52.0% at the floorplan), ``scan-sim`` PASS (all 8 chains),
``reset-sim`` PASS, ``cell-report`` PASS (SLVT 8.1%, 0 banned),
``shift-fanout`` PASS, and ``whatif`` FAIL: -2.2 ps at SS on the kit update's
extraction at ``u_window_and.cand_window_any[5]`` (21 stages), which the
swaps alone leave to the kit-update level.

Clock arcs of the timing model
------------------------------

A diagnostic session outside make loaded the final database (swaps alone) and
its extraction at SS with the functional constraints, as the hand-off model
does, and wrote the model. The ``clk_core`` arcs were
``min_clock_tree_path`` 242.1 ps and ``max_clock_tree_path`` 315.3 ps. With
the 5% derate, the early arrival at register clock pins started at 229.9 ps
(``u_stream_in.lane_read[0]``) and the late arrival ended at 331.1 ps
(``u_extractor.window_bytes[32]``); 229.9 / 0.95 and 331.1 / 1.05 are the
arcs. The clock gates' clock pins arrive first (117.0 ps early) and set
neither arc; the SRAM clock pins lie inside (245.2 ps early, 306.3 ps late).
The late arrivals at registers and SRAM clock pins spread over 60.1 ps, which
the clock report gives as 60.0 ps of skew. The arcs thus take the earliest
register in the early analysis and the latest in the late one, 73.3 ps apart,
which is why they lie further apart than the skew.

Layout
------

``runs/r33_final.png`` is ``flow/lib/picture.tcl`` (``make picture``'s
script, run outside make) on the final database with the swaps alone.

What was not run
----------------

- The kit-update level's ECO to its end, its sign-off and checks.
- Version 2 beyond its sources and reference netlist.
- Any layout of the RTL of commit 71e9193.
- Hand-off views.
