r37: all three levels rebuilt from an empty build folder, version 2 with the corner-spacing rule
================================================================================================

Every level was built by make targets in a clean clone with an empty build
folder under ``/var/cache`` (the machine had none of the earlier runs'
databases). Shell scripts outside the repository ran, in turn: ``make
eco-kit`` at commit 913ee93 (synthesis to the first level's final database,
then the kit-update ECO); a fast-forward of the clone to commit 53f7d10,
which changed none of the inputs of those stages (the case generator and
cases, the version-2 clearance check and its test, documents), then ``make
v2-eco``; then ``make signoff-v2-level V2_SIGNOFF_ARGS=--record
SIGNOFF_JOBS=6``. After version 2's verdict, ``make -k -j 4 signoff-run
clock-report check-floorplan signoff-eco-level ECO_SIGNOFF_ARGS=--record
SIGNOFF_JOBS=6`` ran the first two levels' sign-off, with the first level's
other checks (``whatif``, ``scan-sim``, ``reset-sim``, ``reset-skew-sim``,
``cell-report``, ``shift-fanout``) in a second make beside it. The reads
marked "outside make" were OpenROAD sessions run by hand on this run's
databases.

The first level differs from r35's
----------------------------------

The same inputs as r34's route and r35's ECO stage gave another layout on
this machine:

==========================================  ======================  ======================
Step                                        r37                     r34 / r35
==========================================  ======================  ======================
Detailed route (route stage)                0 markers after 7       0 markers after 5
                                            iterations (19,490,     iterations (19,539,
                                            3,204, 2,172, 76, 3,    3,040, 2,176, 102, 0)
                                            3, 0); 524,027 um
ECO stage, swaps after its route            9 setup, 5 hold         6 setup, 11 hold
ECO stage, changed cells                    117                     140
ECO stage, its own setup at SS              +6.3 ps (-0.2 ps on     +3.8 ps (-2.1 ps on the
                                            the kit update's        kit update's extraction)
                                            extraction)
ECO stage, hold                             +5.4 ps                 +4.6 ps
Kit-update ECO                              2 slew swaps and 1 leaf 2 slew swaps and 2 leaf
                                            swap (3 resized), no    swaps (4 resized), no
                                            route; setup +4.7 ps,   route; setup +5.4 ps
                                            hold +6.3 ps            (sign-off), hold +4.0 ps
==========================================  ======================  ======================

Why the route differs between machines is not known; r24's record saw the
same once. The kit-update ECO slowed one leaf buffer here
(``clkbuf_leaf_53_clk_core``, SL to R, 9 registers, ``hit_data[50]`` from
-3.3 to +19.5 ps), where r36 slowed two.

Version 2
---------

``make v2-eco`` from 07:30 to 08:27 on this run's kit-update database, with
the clearance check of commit 53f7d10, in which a new cell also conflicts
with a held wire that lies corner to corner with one of its shapes less than
0.020 um apart in both directions on M2 or M3.

==========================================  ===================================
Step                                        Figure
==========================================  ===================================
Carry-over and repair                       455 added, 88 removed, 0 resized:
                                            543 of 42,675 (1.27%), no banned
                                            cell; 49 released nets tapped; 35
                                            new flops on free sites clear of
                                            held wires (the farthest 12.19 um
                                            from its home), 52 and then 21 new
                                            cells moved clear in one round
                                            each; on the global route, setup
                                            -473.3 ps at SS before the repair
                                            and +4.7 ps after it; 520 s
Route of the changed nets                   access check: no held wire too
                                            close to the 468 new cells, every
                                            one of 5,444 pins with an access
                                            point; 678 nets routed with 0
                                            markers in one pass (440 s,
                                            12.7 GB), no mend round; no held
                                            net changed
Routed timing                               setup -24.7 ps at SS (23 endpoints
                                            below 0), hold +1.1 ps at FF
Threshold-voltage swaps                     13 for setup: 7 new registers
                                            (``u_regs.stall_cycles[0]``,
                                            ``[1]``, ``[2]``, ``[3]``, ``[4]``,
                                            ``[12]``, ``[22]``, L to SL), 6
                                            gates; 0 slew, 0 hold; 600 s in
                                            all
Final                                       setup +3.3 ps at SS, hold +1.1 ps
                                            at FF, 0 endpoints below 0
==========================================  ===================================

``runs/r37_v2_final.png`` (``make v2-picture``) shows the layout, the ECO's
cells in magenta.

Version 2's sign-off run, from 08:27 to 08:58, with its six project checks:

- **SIGNOFF PASS amrum_spf_v2**: 29 checks passed; antenna, rebuilt,
  levels, faults and record not applicable. Its 18 figures, written by
  ``--record``, are now the ``amrum_spf_v2`` rows of ``runs/signoff.csv``.
- slack: setup/func/SS +3.3 ps (``u_regs.stall_cycles[0]`` to
  ``stall_cycles[29]``), hold/func/FF +1.8 ps (``scan_in[0]`` to
  ``u_lane[0].u_ctrl.staging_word[9]``), hold/func/SS +14.7 ps, setup/func/TT
  +116.3 ps; 36 of 36 items.
- routing (5 of 5): 0 rule violations, 0 shorts, 0 opens of 44,872 signal
  nets. DRC (3 of 3): the deck ran 258 rules on 141 of the die's 703
  windows (the check's own sampling); 61,286 markers lie in the 15 rules
  that stock blocks break too and are not judged.
- frozen (7 of 7) with the list of commit 9b3d3fe: 88 removed cells, the
  same names as r36's ECO report.
- mutants: 29 of 30 and 18 of 20 caught; survivors 22, 96 and 110, as the
  released levels'.
- Figures: cell area 8,531.57 um2, 40,613 cells at synthesis, wire length
  531,624 um, power 120.51 mW, 62,825 timed endpoints, ``scan_gbps`` 70.4.

Project checks beside it, all passed: ``v2-eco-counts`` (543 of 42,675,
1.27%; 0 banned; 678 nets rerouted, all of new or changed cells),
``v2-clock-report`` (insertion 343.4 / 287.9 / 265.0 ps and skew 67.0 / 60.8
/ 75.0 ps at SS / TT / FF), ``v2-scan-sim`` (all 8 chains, 14,423 scan
flops listed), ``v2-cell-report`` (SLVT 8.0%, 3,463 of 43,032; no banned
instance), ``v2-reset-sim`` and ``v2-reset-skew-sim``.

What this run shows of the corner-spacing rule, and what it does not:
version 2 passed sign-off's routing and DRC checks with the rule in its
placement and access check, and the access check reported no held wire too
close to any new cell. The layout is not r36's, since the first level
differs (above): ``u_regs.stall_cycles[8]`` stands at (136.836, 51.300) um
(outside make), nine rows below r36's marker at (138.52, 53.79) um, so this
run does not show the rule clearing that marker itself. The rule's own test
(``make v2-clearance-test``) fails on the procedures without it and passes
with it.

First and kit-update levels
---------------------------

The two levels' sign-off runs went side by side from 09:01 to about 09:35,
with the clone at 53f7d10, so their bench, gate simulation and mutants ran
with the ``boundaries`` case's new phase:

- **SIGNOFF PASS amrum_spf**: 28 checks passed (lock among them); frozen,
  antenna, rebuilt, levels, faults and record not applicable. Setup/func/SS
  +3.4 ps (``hit_ready`` to ``u_hit_queue.hit_data[50]``), hold/func/FF
  +6.9 ps, hold/func/SS +8.2 ps; routing 0 violations of 44,505 nets; cell
  area 8,485.5 um2, 40,398 cells at synthesis, power 120.33 mW, wire length
  525,131 um. Mutant survivors 22, 96 and 110.
- **SIGNOFF PASS amrum_spf_eco**: 29 checks passed; antenna, rebuilt,
  levels, faults and record not applicable. Setup/func/SS +6.8 ps
  (``hit_data[39]``), hold/func/FF +6.3 ps, power 120.38 mW.
- ``--record`` wrote both levels' figures; with version 2's, they are now
  the rows of ``runs/signoff.csv``, so all three rows come from this one
  chain of databases. ``runs/r37_final.png`` (``make picture``) shows the
  first level's final database.

The project's checks of the two levels:

- ``clock-report`` passed: insertion 339.0 / 266.5 / 243.2 ps and skew 67.8 /
  43.6 / 55.8 ps at SS / TT / FF; every limit met, and the first closure's
  guards of 340 ps and 72 ps met at SS.
- ``eco-clock-report`` passed: insertion 343.4 / 272.0 / 248.2 ps and skew
  67.0 / 44.9 / 58.2 ps; the 340 ps insertion guard is missed at SS by
  3.4 ps (limit 350 ps met).
- ``check-floorplan`` (10 of 10; 52.0% at the floorplan, 53.6% routed),
  ``scan-sim`` and ``eco-scan-sim`` (all 8 chains), ``reset-sim``,
  ``reset-skew-sim`` (2 runs), ``cell-report`` (SLVT 7.9%, no banned
  instance), ``shift-fanout`` and ``eco-counts`` (3 of 42,675 changed, no
  banned instance) passed.
- **``whatif`` failed**: setup -1.9 ps (TNS -1.9 ps) at SS on the kit
  update's extraction, ``hit_ready`` to ``u_hit_queue.hit_data[50]`` (11
  stages); 8 endpoints below the 15 ps guard, 1 below 0. This is the first
  closure's own guard, listed and not relaxed (r36 read -3.9 ps on r35's
  database).
