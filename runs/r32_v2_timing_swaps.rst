r32: version 2, threshold-voltage swaps on the routed database
==============================================================

Commits 6157e4f and 24c83ff (the timing stage), run by ``make v2-route`` and
``make v2-timing`` in release 1.1's clone, on the release's repaired database
(``eco_5_repair.odb`` of commit 7524c74; the repair stage's inputs did not
change, so make ran the route and timing stages alone). The sign-off run of
the level followed at commit 708bb05 (``make signoff-v2-level
V2_SIGNOFF_ARGS=--record SIGNOFF_JOBS=6``), with the project's checks of
version 2 beside it.

What changed
------------

- The route stage now ends at ``eco_6_routed.odb``: filled, compared with the
  start and extracted with the kit update's rules. Its wires, DEF and
  extraction equal r31's final database's line for line (headers aside).
- A new stage, ``flow/lib/eco_v2_timing.tcl`` (``make v2-timing``), repairs on
  that extraction by threshold-voltage swaps alone, which keep every cell's
  outline, pin shapes and wires: first the drivers of slew misses, then the
  cells of each setup path below 3 ps, walked from the launch side so that a
  cell shared by many failing paths is tried first, with a new register tried
  last where it captures; then slower twins for any hold miss. A swap stays if
  its endpoint gains, the endpoint's hold keeps 1 ps and the design's worst
  setup and hold keep their floors. It saves ``eco_7_timing.odb`` and writes
  the final database, netlist, DEF, SPEF (extracted again) and GDS.
- The stage takes each endpoint's worst path over every path group.
  ``eco_swap.tcl``'s ``endpoint_path`` takes the first path end returned, and
  at ``u_regs.read_select[57]`` that was the ``set_max_delay`` path (+259.5 ps)
  rather than the ``clk_core`` path (-22.0 ps); a first trial of the stage so
  swapped nothing on the register unit's paths. The released levels' ECO
  stages use that procedure unchanged, since they are frozen.

Result
------

==================================  ==========================================
Step                                Figure
==================================  ==========================================
Route of the 707 changed nets       1 marker after 20 iterations, 1,496 s,
                                    21.8 GB peak (r31: 1,365 s)
Mend round 1                        ``eco_v2_47744`` moved as in r31, 7 nets
                                    routed again, 0 markers, 208 s, 10.0 GB
Held nets                           44,086 compared byte for byte, 0 changed
Routed timing (kit update's RC)     setup -22.0 ps at SS (26 endpoints below
                                    0), hold +13.5 ps at SS, +1.7 ps at FF;
                                    5 slew pins over 320 ps at SS (by 0.2 to
                                    0.6 ps)
Slew swap                           ``eco_v2_tap_52`` BUFx2 L to SL (the tap
                                    that feeds the 34 new flops' scan enable):
                                    0 slew pins over
Setup swaps                         19: ``_47455_`` INVx2 R to SL (released,
                                    the state decode of fanout 35;
                                    ``read_select[57]`` -22.0 to +30.2 ps),
                                    17 new gates of the counter's next-state
                                    logic R to SL, and the new register
                                    ``u_regs.stall_cycles[21]`` L to SL
                                    (+1.7 to +9.1 ps); 2,048 s
Hold swaps                          0
Final timing (extracted again)      setup +3.2 ps at SS (TNS 0), +168.5 ps at
                                    FF; hold +13.5 ps at SS, +1.7 ps at FF
==================================  ==========================================

The swaps are listed in ``build/amrum_spf_v2/reports/eco_v2_timing_swaps.txt``
(setup) and the stage's log (slew). The worst endpoint is now
``u_regs.stall_cycles[4]`` (+3.2 ps), whose path runs through the new
counter's saturation chain of eight OR5 gates, all SLVT already.

A trial of the same stage on r31's final database before the capture and
slew changes (outside make, its own folder) gave +1.5 ps at SS with 18 swaps;
``signoff run --only frozen,timing`` on that trial read setup +1.53 ps and
hold +1.667 ps, equal to the flow's figures, passed the frozen check (the
resized released inverter is allowed), and failed electrical on the five
scan-enable pins, which led to the slew swap.

Sign-off
--------

``make signoff-v2-level V2_SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` at commit
708bb05, in the same clone, with nothing else on the machine but the
hand-off below (about 54 min):

- **SIGNOFF PASS amrum_spf_v2**: 29 checks passed, the lock check among them;
  antenna (the kit has no antenna rules), rebuilt, levels, faults and record
  not applicable. The record's 18 figures were written to
  ``runs/signoff.csv`` as the level's first row, not compared.
- Figures: setup +3.2 ps (``setup_slack_ns`` 0.003202), hold +1.7 ps
  (0.001667), 62,833 timed endpoints, power 120.51 mW at SS on the workload,
  cell area 8,516.9 um2, 40,628 cells at synthesis, ``scan_gbps`` 70.4.
- The project's checks beside it: ``v2-eco-counts`` PASS (482 added, 87
  removed, 1 resized: ``_47455_`` INVx2 R to SL; 570 of 42,567, 1.34%; 0
  banned; 707 nets rerouted, all of new or changed cells), ``v2-clock-report``
  PASS (insertion 336.1 / 254.6 / 220.8 ps and skew 65.7 / 35.7 / 34.5 ps at
  SS / TT / FF, clock-pin slew 47.0 ps at TT), ``v2-scan-sim`` PASS (all 8
  chains with the new listing), ``v2-cell-report`` PASS (SLVT 8.2%, 3,542 of
  42,952; 0 banned), ``v2-reset-sim`` PASS.

``make handoff-v2`` then wrote the 11 views into
``build/amrum_spf_v2/handoff/`` (GDS, LEF, netlist, SDC of both modes, and a
Liberty model and SPEF per corner), each model in a session of its own:
``clk_core`` insertion 222.5 to 297.9 ps at SS, 184.6 to 228.7 ps at TT and
159.9 to 200.7 ps at FF.

Layout
------

``runs/r32_v2_final.png`` is ``make v2-picture`` of this run's final
database, with the ECO's cells marked.

What was not run
----------------

- No release run that includes version 2: release 1.1's run ended before the
  timing stage existed.
- The timing stage's swaps were judged at SS and FF, the flow's corners; TT is
  judged by sign-off alone.
