r34: the first level rebuilt with one core reset synchronizer
=============================================================

The RTL of commit 71e9193, in which ``rst_core_n`` has one synchronizer whose
output gates ``in_ready`` and ``hit_valid`` as well as resetting the logic
behind them. The run was made of make targets in two clean clones, each with
an empty build folder of its own under ``/var/cache``, driven by shell
scripts outside the repository:

- clone 1 at e1d6fde: ``make route`` from 02:41, then (at 9e02e05, which
  changed only ``flow/lib/eco_swap.tcl``) ``make finish``;
- clone 2 at cefe3fb (which changed only ``flow/lib/eco.tcl`` and
  documents): its build folder took copies of clone 1's stage databases,
  stamps and reports up to ``7_route.odb``, and ``make finish`` reran only
  the kit update's settings, the ECO stage and the finish stage, as their
  input hashes asked.

Stages of the first level
-------------------------

==================================  ==========================================
Step                                Figure
==================================  ==========================================
Synthesis                           40,398 cells (LVT 17,679, RVT 21,468, SLVT
                                    1,251), 31,599.8 um2
Floorplan, placement, tree, global  design area 31,921 / 33,011 / 33,763 /
route                               33,797 um2 (51%, 52%, 53%, 54%); 02:41 to
                                    03:11
Global route, flow's report         setup -4.5 ps, hold +12.1 ps
Detailed route                      0 markers after 5 iterations (19,539,
                                    3,040, 2,176, 102, 0); 60 min, 28.4 GB
                                    peak
==================================  ==========================================

The output paths that the RTL change made, from ``u_core_reset_sync``
through the reset tree to the port gates, were read on the global route's
estimate in a diagnostic session: ``in_ready`` +25.8 ps and ``hit_valid``
+39.0 ps of setup at SS.

ECO stage, first form (clone 1, 9e02e05)
----------------------------------------

The swaps now include a failing path's launch and capture registers
(commit 9e02e05). Before it, on r33's routed database, the same stage run
outside make with ``ECO_SWAPS_ONLY=1`` gave setup +29.0 ps and +13.7 ps on
the kit update's extraction where r33 had left -2.2 ps: the launch register
``u_window_and.partial_sop`` to SLVT gave 14 ps.

On r34's routed database the swaps were 1 for slew, 11 for setup (10 of them
capture registers of ``u_hit_queue.hit_data``) and 7 for hold. They left 8
pins over the 320 ps slew limit, on the net of ``wire735``, a ``BUFx16f``
(``_54061_/B`` read 330.5 ps, and 327.1 ps after the driver's swap to
SLVT), setup +3.3 ps on the present extraction and -3.4 ps on the kit
update's, and hold +5.4 ps. The stage then added 4 buffers (23 changed cells, 19 of
them swaps) and routed the nets of the changed cells and their 35 neighbours
(84 nets) again, as it then did. The detailed router assigned tracks to every
net's guides again with the old wires loaded: 590 markers after the first
iteration, 133 after the second, then DRT-1231 at
``u_lane[2].u_ctrl.row[208]/D`` and a restart. That is the course of r33's
stage, which ended at 82 markers, so the stage was changed (commit cefe3fb)
and this attempt was stopped at 05:34. A diagnostic session on the routed
database showed why the new nets had no guides: in a session that has not
routed globally, ``global_route -start_incremental`` and
``-end_incremental`` routed no net (GRT-0014, "Routed nets: 0").

ECO stage, second form (clone 2, cefe3fb)
-----------------------------------------

Where the swaps leave a miss, the stage now places the new cells with every
other cell locked, removes every wire, makes the global route again with the
route stage's layers and adjustments, and routes in detail as the route
stage does. The swaps and the repair were the same as above (deterministic
at a fixed thread count). The wires of 44,408 nets were removed; the global
route ended with no overflow (12.0% of the resources used) and 518,492
guides.
The detailed route ended with 0 markers after 8 iterations (20,018, 2,831,
2,060, 87, 8, 4, 4, 0), from 05:43 to 06:58 (the first two iterations
26 and 27 min, against the route stage's 60 min for all five), 32.0 GB peak,
524,678 um of wire. The final database was written at 07:02. The stage's
report on the new route's extraction: setup +11.8 ps at SS
(``u_hit_queue.hit_data[50]``), TNS 0, hold +4.8 ps, design area 33,798 um2
(54%), 23 changed cells (19 swaps, 4 new buffers). It also listed **10 pins
over the 320 ps slew limit**, up to 324.3 ps at ``_53945_/B``: the swaps and
the repair had cleared the first route's slew misses, and the new route made
others. All 10 are loads of ``net729``, driven by ``wire737``
(``BUFx16f_ASAP7_75t_R`` at x = 200 um) with 52 loads, 17.0 fF of wire and
66.4 fF in all; the driver's output slew is 38.6 ps and the far loads at
x = 233 to 235 um see up to 324 ps. On the first route's extraction the
same pins read 260 ps (a diagnostic session on ``7_route.odb`` with
``7_eco_before.spef``), inside the 10% slew margin that the stage's repair
keeps (288 ps), and the new route made them about 25% slower. The stage
does not repair again after its route.

``make picture`` drew the final database: ``runs/r34_final.png``.

The project's checks on this database, run beside the sign-off below:
``clock-report`` (insertion 336.9 / 263.0 / 239.8 ps and skew 68.7 / 43.1 /
54.2 ps at SS / TT / FF, every limit and guard met) and ``cell-report``
(SLVT 7.9%, no banned instance) passed.

Kit-update ECO, stopped
-----------------------

``make eco-kit`` started beside the sign-off run at 07:03. On the update's
extraction the frozen database had 12 pins over the slew limit, setup
+1.3 ps and hold +6.8 ps; the swaps (1 for slew, 2 for setup) left the 12
slew pins, so the stage placed 25 new or resized cells with 217 neighbours
and was about to route their nets again in the incremental form that the
first level's stage has left (commit cefe3fb changed ``flow/lib/eco.tcl``
only). It was stopped at 07:14, before its detailed route, because the
first level's sign-off had already failed on slew (below) and a route in
that form had left markers twice. No database of ``amrum_spf_eco`` or
``amrum_spf_v2`` was built from this RTL.

Sign-off of the first level
---------------------------

``make -k -j 9 signoff-run`` with the first level's project checks beside it
(``SIGNOFF_JOBS=6``), in clone 2 from 07:03, beside the kit-update ECO until
07:14:

- **SIGNOFF FAIL amrum_spf**: 27 checks passed; electrical failed (11 of 13
  items); frozen, antenna, rebuilt, levels, faults and record not
  applicable. The failed items, ``slew/func/FF`` and ``slew/scan_shift/FF``:
  10 pins over, worst ``_53945_/B`` 0.3243 ns and ``_53913_/B`` 0.3239 ns
  (at most 0.32), the pins of ``net729`` above.
- Passed among the 27: crossings (8 of 8; the single synchronizer of
  ``rst_core_n`` is accepted), slack (36 of 36), constrained, clocks, sdc,
  exceptions, DRC (3 of 3), LVS (7 of 7), routing (5 of 5), equiv, rtl,
  gate simulation (20 of 20), power, IR, bench, coverage and mutants, in
  47 min.
- Figures: setup +9.3 ps, hold +4.8 ps, 62,685 timed endpoints, power
  120.32 mW at SS on the workload, cell area 8,476.84 um2, 40,398 cells at
  synthesis, wire length 524,678 um, ``scan_gbps`` 70.4. ``--record`` wrote
  these 18 figures to the clone's ``runs/signoff.csv``; the committed file
  keeps r21's and r32's rows, since this run signs nothing off.
- Mutants: the three survivors of the default draw are numbered 22, 96 and
  110 on this RTL (the same three mutants as before).

The project's checks in the same run: ``clock-report``, ``check-floorplan``
(10 of 10; 52.0% at the floorplan), ``scan-sim`` (all 8 chains),
``reset-sim``, ``reset-skew-sim`` (2 runs), ``cell-report`` and
``shift-fanout`` passed. ``whatif`` failed: setup -3.9 ps (TNS -7.7 ps) at SS
on the kit update's extraction, 2 endpoints below 0 and 30 below the 15 ps
guard, most of them ``u_hit_queue.hit_data[*]``.

What the run decided
--------------------

- The RTL of 71e9193 passes signoff's crossings check on a layout, and its
  timing, DRC, LVS and gate simulation pass.
- An ECO stage that routes the whole design again after new cells clears
  every router marker, but its own route can undo what its repair did: here
  10 slew pins and the kit update's setup. A stage that ends on a new route
  must repair on that route's extraction, or route only the new cells' nets
  with every other net held so that the extraction it read stays true.

Reads of the result outside make
--------------------------------

Single OpenROAD sessions on r34's final database and extraction, and on its
routed database with the route stage's extraction, read at FF:

- ``net729`` (driver ``wire737``, ``BUFx16f``, 52 loads of ``table_write``'s
  broadcast to ``u_window_and.carry[*]``): far-pin slew 260.2 ps on the route
  stage's extraction and 323.6 ps after the ECO stage's route, with its
  capacitance 17.8 and 17.0 fF; the wire delay to ``_53945_/B`` rose from
  86.5 to 107.5 ps, and the feeding net's (``load_slew738`` to ``wire737``)
  from 67.4 to 87.3 ps.
- The swaps cannot mend it: ``wire737`` at SLVT leaves 3 pins 0.7 ps over,
  ``load_slew738`` and ``_53777_`` at SLVT beside it change nothing, and the
  51 loads at their fastest twins raise the slew to 341.7 ps.
- On the route stage's extraction, 3 nets exceed 288 ps (the 10% margin),
  42 exceed 256 ps (20%) and 68 exceed 240 ps (25%).
- The swaps that the ECO stage of commit 13ca98b makes after its route, cut
  out of the stage script and run on r34's ECO database (a session on two
  threads, 50 min): 1 slew, 15 setup and 0 hold swaps; 3 pins of net729 stay
  0.7 ps over the slew limit; setup +11.8 ps at SS (+6.4 ps on the kit
  update's extraction), hold +4.8 ps.
