r36: the kit-update ECO timed in sign-off's order, with slower clock leaves
==========================================================================

The kit-update level (``amrum_spf_eco``) re-closed on r35's first-level
database (RTL of commit 71e9193), and version 2 built on it. The runs were
make targets in a clean clone whose build folder was r35's (its first-level
databases, stamps and reports untouched); a shell script outside the
repository ran ``make eco-kit`` and then ``make signoff-eco-level
SIGNOFF_JOBS=6 ECO_SIGNOFF_ARGS=--record``, and a second one ran ``make
v2-eco`` beside that sign-off and then version 2's sign-off with its checks.
The reads and trials marked "outside make" were OpenROAD sessions run by
hand on r35's databases.

Why r35's readings differed
---------------------------

The functional constraints set the port delays from the mean clock arrival
at the registers (``at_mean_arrival``), which picks a reference register
from the timing present when the constraints are read. Sign-off reads the
extraction, then the constraints, then the extraction again. The ECO stages
and the what-if read the constraints first, on unextracted wires. Outside
make, on r35's kit-update result (``amrum_spf_eco/final.odb`` with its
extraction):

=====================================================  ==========  ====================================================
Session                                                Worst setup Reference register of the hit port's input delay
=====================================================  ==========  ====================================================
SS alone, constraints before the extraction            -21.5 ps    (not written out)
SS alone, extraction, constraints, extraction          -8.7 ps     ``u_cand_queue.g_entry[2].entry[71]`` (307.7 ps),
                                                                   as sign-off's ``effective.sdc``
SS and FF, extraction, constraints, extraction         -7.9 ps     ``u_verify[0].u_engine.issue_offset[24]`` (306.8 ps)
=====================================================  ==========  ====================================================

So r35's explanation (the corners loaded) was the smaller part: the order
of reading was the cause. Commit 2203fdd makes the kit-update ECO read the
constraints again between two readings of every extraction, and commit
6b5d690 does the same in the what-if and the version-2 stages. With both
corners loaded the stage still reads about 0.8 ps better than sign-off,
inside its 5 ps setup margin. The first closure's ECO stage
(``flow/lib/eco.tcl``) was not changed: it is an input of the signed-off
first level, which it would build again.

``make whatif`` on r35's first-level database in the new order (commit
6b5d690): setup **-3.9 ps** at SS on the kit update's extraction (r35's
reading in the old order: -14.8 ps), 1 endpoint below 0 and 18 below the
15 ps guard, all ``u_hit_queue.hit_data[*]`` from ``hit_ready``. The check
still fails, and the first closure's guard band is still missed.

First attempt (commit 2203fdd), stopped
---------------------------------------

On the update's extraction in the new order the stage read 4 slew pins over,
setup -2.9 ps and hold +4.0 ps. Two slew swaps cleared the slew pins and no
swap mended setup, so it repaired with new cells (86 buffers on 62 nets,
6 resized, 1 hold buffer) and then setup with a 15 ps margin; the repair
stopped at +3.8 ps (12 pin swaps and 2 clones) on the hit port paths,
exactly where r35's repair had stopped, and r35's route had then cost that
path 8 ps. The run was stopped by hand in its detailed route at 22:52, once
the cause below was found.

Why the hit port paths are short
--------------------------------

``hit_ready`` has a 480 ps input delay from the mean clock arrival and
reaches the 64 ``u_hit_queue.hit_data`` registers through 11 cells, all
SLVT. Those registers are loaded through a plain enable (specification,
Clocking), so they hang on ungated leaves: their clock arrives at about
231 ps at SS against the reference's 307.7 ps, and the path loses those
76 ps. The paths out of them, to the ``hit_data`` outputs, keep over 200 ps
of setup at SS; the hold slack at their data inputs is at least 22.9 ps at FF.
Outside make, on r35's kit-update result, the seven leaf buffers of those
registers at LVT gave ``hit_data[50]`` -1.8 ps and at RVT +12.1 ps at SS,
with the worst hold unchanged (+6.2 ps at SS, +4.0 ps at FF). The stage's
new procedure (below), tried on the same database with both corners
loaded, slowed three leaves and took the worst setup from -7.9 to +5.4 ps.

Kit-update ECO (commit ebce7ce)
-------------------------------

Where a path from an input port still misses the setup margin after the
gate and register swaps, the stage tries the leaf buffer that clocks its
capture register at slower twins, if every load of the leaf is a register's
clock pin or a dummy load of the tree; a twin stays if the endpoint gains,
the setup through the leaf's registers and the hold at their inputs stay at
the margins or where they were, and the design's worst setup and hold keep
their floors.

==========================================  ===================================
Step                                        Figure
==========================================  ===================================
Before (update's extraction, both corners)  4 slew pins over, setup -2.9 ps,
                                            hold +4.0 ps; no banned instance
Slew swaps                                  2: ``_38376_`` INVx2 R to L,
                                            ``u_verify[1].u_engine.capture[44]``
                                            SDFHx1 L to SL
Setup swaps                                 2 leaves: ``clkbuf_leaf_53_clk_core``
                                            BUFx12f SL to R (``hit_data[50]``
                                            -2.9 to +20.1 ps, 9 registers),
                                            ``clkbuf_leaf_35_clk_core`` SL to R
                                            (``hit_data[54]`` +4.5 to +17.9 ps,
                                            12 registers)
Hold swaps                                  0
After the swaps                             0 slew pins over, setup +5.2 ps,
                                            hold +4.0 ps: swaps alone, no new
                                            cell and no route
Final (extracted again)                     setup +5.1 ps, hold +4.0 ps
Changed instances                           0 added, 0 removed, 4 resized
Time                                        14 min (23:09 to 23:23)
==========================================  ===================================

No cell moved and no wire changed, so the layout is r35's
(``runs/r35_final.png``).

Sign-off of the kit-update level
--------------------------------

``make signoff-eco-level SIGNOFF_JOBS=6 ECO_SIGNOFF_ARGS=--record`` from
23:23 to 00:17, with the level's project checks beside it and version 2's
ECO running beside both:

- **SIGNOFF PASS amrum_spf_eco**: 29 checks passed (frozen, slack 36 of 36,
  electrical 13 of 13, crossings 8 of 8, DRC, LVS, routing, IR, gate
  simulation and mutants among them); antenna, rebuilt, levels, faults and
  record not applicable.
- Figures: setup +5.4 ps at SS (``hit_ready`` to
  ``u_hit_queue.hit_data[39]``), hold +4.0 ps at FF (into
  ``u_lane[5].u_ctrl.ram_addr[7]``'s scan input, as the first level), 4
  resized cells, power 120.36 mW, ``scan_gbps`` 70.4. ``--record`` wrote
  them to ``runs/signoff.csv``, whose ``amrum_spf_eco`` rows are now this
  run's. Mutant survivors: 22, 96 and 110, as the first level's.
- ``eco-counts``: 4 of 42,675 instances changed (0.01%), no banned instance,
  pass. ``eco-scan-sim``: all 8 chains shift, pass. ``eco-clock-report``
  passed at every corner: insertion 339.2 / 264.1 / 240.2 ps and skew
  73.1 / 47.6 / 53.2 ps at SS / TT / FF; the first closure's 72 ps skew
  guard is missed at SS by 1.1 ps (the limit of 80 ps is met). The earliest
  sinks at SS are still ``hit_data`` registers, on a leaf that was not
  slowed (266.1 ps).

Version 2 on the new kit-update level
-------------------------------------

``make v2-eco`` (commit ebce7ce; the version-2 stages read each extraction
in sign-off's order since 6b5d690) ran from 23:27 to 02:10 on this run's
kit-update database, beside that level's sign-off. ``runs/r36_v2_final.png``
shows the layout, the ECO's cells in magenta.

==========================================  ===================================
Step                                        Figure
==========================================  ===================================
Carry-over and repair                       457 added, 88 removed, 0 resized:
                                            545 of 42,675 (1.28%), no banned
                                            cell; 44 released nets tapped; on
                                            the global route, setup -413.4 ps
                                            at SS before the repair and +5.1 ps
                                            after it, hold +4.0 ps at FF
Route of the changed nets                   680 nets, 44,194 held; 0 markers
                                            in one pass (809 s, 12.5 GB), no
                                            mend round; no held net changed
Routed timing                               setup -49.2 ps at SS (24 endpoints
                                            below 0), hold +4.0 ps at FF
Threshold-voltage swaps                     51 for setup (41 new gates, 10
                                            capturing new registers), 0 slew,
                                            0 hold; 5,449 s in all
Final (extracted again)                     **setup -15.3 ps at SS**, 4
                                            endpoints below 0, all
                                            ``u_regs.stall_cycles[*]`` (the new
                                            counter's saturation chain of
                                            eight OR5 gates, all SLVT); hold
                                            +4.0 ps at FF
==========================================  ===================================

The worst path runs from ``u_regs.stall_cycles[3]`` (launched at 317.4 ps
of clock insertion, an LVT register) to ``stall_cycles[30]`` (captured at
264.9 ps). The stage left the launch register out, since its rule was that
launch registers are released ones. Outside make, the procedure of commit
390d9e6 (a new register tried first where it launches) on this final
database swapped ``stall_cycles[3]`` and ``stall_cycles[1]`` to SLVT and
read setup +4.9 ps at SS with hold unchanged. That stage has not run
through make.

Version 2's sign-off run (``make signoff-v2-level
V2_SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` with its six project checks, from
02:10):

- **SIGNOFF FAIL amrum_spf_v2**: 25 passed; failed: frozen, routing, DRC
  and slack; antenna, rebuilt, levels, faults and record not applicable.
  Not signed off. The run's figures, which ``--record`` wrote into the
  clone's ``runs/signoff.csv``, were not taken: the committed
  ``amrum_spf_v2`` rows stay r32's.
- slack: setup/func/SS -15.3 ps, ``stall_cycles[3]`` to
  ``stall_cycles[30]``, 4 of 31,308 endpoints (as the stage's reading).
- frozen (5 of 7): the configuration's list of removed released cells named
  the synthesis of the earlier RTL, so 58 changes were unlisted and 57
  listed names matched nothing (fixed after the run, below).
- routing and DRC: one M2 corner-to-corner spacing marker (20 nm rule) at
  (138.52, 53.79) um, between the released net ``cand_beat_bytes[3]`` and
  the new register ``u_regs.stall_cycles[8]``. The route stage's own check
  reported none.
- Passed among the rest: electrical (13 of 13), crossings (8 of 8), LVS,
  gate simulation (20 of 20), IR, power and mutants (survivors 22, 96 and
  110, as the other levels).

The project's checks beside it: ``v2-eco-counts`` (545 changed, 1.28%,
under 2%; no banned instance), ``v2-clock-report`` (insertion 339.2 /
276.6 / 253.2 ps and skew 73.1 / 60.2 / 66.2 ps at SS / TT / FF; the 72 ps
guard missed at SS), ``v2-cell-report`` (SLVT 8.1%), ``v2-reset-sim`` and
``v2-reset-skew-sim`` (2 runs) passed. The run script named these checks
although ``signoff-v2-level`` already runs them, so each ran twice at once
in the same work folders: one ``v2-scan-sim`` passed (all 8 chains, 14,423
flops) and the other failed to compile a netlist that the first was
rewriting. The failure is the script's, not the design's, and is listed.

After the run, commit 9b3d3fe replaced the frozen list in ``signoff/amrum_spf_v2.toml``
with the ECO's report of removed cells from this run (88 names), and
``signoff run signoff/amrum_spf_v2.toml --only frozen`` with its own
``--out`` on the same databases passed (7 of 7, SIGNOFF PARTIAL).
