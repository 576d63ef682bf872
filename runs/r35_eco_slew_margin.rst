r35: the ECO stage with a slew margin before its route and swaps after it
=========================================================================

The first level from the RTL of commit 71e9193 (one synchronizer of
``rst_core_n``), with the ECO stage of commit 13ca98b: where it brings new
cells, it repairs slew to 25% below the limit before routing the whole
design again, and swaps threshold voltages again on the extraction of that
route. The run was made of make targets in a clean clone whose build folder
under ``/var/cache`` took copies of r34's second clone's stage databases,
stamps and reports up to ``7_route.odb``; the input hashes then asked for
the ECO stage and the stages after it alone. A shell script outside the
repository ran ``make eco`` (clone at dd0358c, from 15:39), ``make finish``
and the first level's sign-off with its project checks; the clone moved to
4f07838 (which changed only the kit-update ECO's script, its make file and
documents) before ``make finish``. A first attempt of the same ECO stage was
stopped in its detailed route by the end of a session and left nothing.

ECO stage
---------

==========================================  ===================================
Step                                        Figure
==========================================  ===================================
Swaps on the route stage's extraction       1 slew, 11 setup, 7 hold (as r34);
                                            then 8 slew pins over, setup
                                            +3.3 ps (-3.4 ps on the kit
                                            update's extraction), hold +5.4 ps
Repair at the 25% slew margin               68 slew misses, 96 buffers on 61
                                            nets, 7 resized; 1 hold buffer;
                                            123 changed cells, 19 of them
                                            swaps (104 new or resized)
Global route of the whole design            wires of 44,408 nets removed; no
                                            overflow, 622,339 um
Detailed route                              0 markers after 8 iterations
                                            (20,368, 2,960, 2,049, 75, 9, 8,
                                            8, 0); 80.5 min on 12 threads,
                                            31.2 GB peak
Swaps on the new route's extraction         0 slew, 6 setup (capture
                                            registers of
                                            ``u_hit_queue.hit_data``), 11 hold;
                                            then 0 slew pins over, setup
                                            +3.8 ps (-2.1 ps on the kit
                                            update's extraction), hold +4.6 ps
Changed cells against the routed database   140 (``7_eco_changes.txt``)
Stage report on its own extraction          setup +3.8 ps at SS
                                            (``u_hit_queue.hit_data[50]``),
                                            TNS 0, hold +4.6 ps, design area
                                            33,807 um2 (54%)
==========================================  ===================================

The stage ended at 18:48 (3 h 8 min), ``make finish`` at 18:52.
``make picture`` drew the final database: ``runs/r35_final.png``.

Sign-off of the first level
---------------------------

``make -k -j 9 signoff-run`` with the first level's project checks beside it
(``SIGNOFF_JOBS=6``), from 18:52 to 19:52, beside the kit-update ECO from
18:56:

- **SIGNOFF PASS amrum_spf**: 28 checks passed, electrical (13 of 13),
  crossings (8 of 8), slack (36 of 36), DRC (3 of 3), LVS (7 of 7), routing
  (5 of 5), gate simulation (20 of 20) and mutants among them; frozen,
  antenna, rebuilt, levels, faults and record not applicable.
- Figures: setup +2.2 ps and hold +4.6 ps, 62,685 timed endpoints, power
  120.31 mW at SS on the workload, cell area 8,485.68 um2, 40,398 cells at
  synthesis, wire length 524,705 um, ``scan_gbps`` 70.4. ``--record`` wrote
  them to ``runs/signoff.csv``, which now holds this run's row for
  ``amrum_spf``.
- Mutants: the survivors of the default draw are 22, 96 and 110, as in r34.

The project's checks in the same run: ``clock-report`` (insertion 334.9 /
258.9 / 235.5 ps and skew 73.7 / 46.5 / 51.0 ps at SS / TT / FF: every limit
met; the first closure's 72 ps skew guard missed at SS by 1.7 ps),
``check-floorplan`` (10 of 10; 52.0% at the floorplan, 53.6% routed),
``scan-sim`` (all 8 chains), ``reset-sim``, ``reset-skew-sim`` (2 runs),
``cell-report`` (SLVT 8.0%, 3,395 of 42,665; no banned instance) and
``shift-fanout`` passed. **``whatif`` failed**: setup -14.8 ps (TNS
-40.0 ps) at SS on the kit update's extraction, 8 endpoints below 0 and 27
below the 15 ps guard, all of them ``u_hit_queue.hit_data[*]`` from the
``hit_ready`` input (``hit_data[50]`` -14.8 ps, 11 stages; ``[54]`` -7.4 ps;
``[39]`` -6.4 ps; ``[6]`` -6.1 ps). The ECO stage read -2.1 ps on the same
extraction rules in its own session, and the kit-update ECO read -4.7 ps on
its own extraction of this database (below); why the three readings differ
was not found in this run.

Kit-update ECO
--------------

``make eco-kit`` (commit 4f07838, which routes the whole design again where
swaps leave a miss) started at 18:56 on this run's final database. On the
update's extraction it read 4 slew pins over, setup -4.7 ps and hold
+4.0 ps, and no banned instance; 2 slew swaps cleared the slew pins and no
swap mended setup, so it repaired (67 slew misses at the 25% margin, 86
buffers on 62 nets, 6 resized, 1 hold buffer; 93 cells new or resized),
removed the wires of 44,505 nets and routed the whole design again. The
global route had no overflow; the detailed route ended with 0 markers after
7 iterations (20,171, 2,862, 2,031, 56, 5, 5, 0), 84 min on 12 threads,
31.2 GB peak, beside the first level's sign-off for its first half. The
swaps on the new route's extraction were 1 slew, 0 setup and 16 hold; the
stage then read 0 slew, capacitance and fanout pins over, **setup -4.2 ps**
and hold +4.0 ps on the update's extraction, with both corners loaded, and
counted 87 added, 0 removed and 25 resized instances. It wrote the database,
DEF, netlist, extraction and GDS at 21:07. The repair did not reach the
stage's 5 ps setup margin, and the stage ends on its figures without failing
on them. The level's sign-off run (``make signoff-eco-level``, ``SIGNOFF_JOBS=6``)
started at 21:07 and was stopped at 21:28, before its verdict, by the end of
the session. By then: lock, size, design, structure, bench, coverage, equiv,
rtl, frozen, placement, crossings (8 of 8), LVS, grid, parasitics,
electrical, corners and power passed; **slack failed** (35 of 36 items):
``setup/func/SS`` -8.7 ps, ``hit_ready`` to ``u_hit_queue.hit_data[50]``,
2 of 31,238 endpoints, 11.6 ps in all. DRC, routing, IR, gate simulation,
mutants and the rest had not reported. The project's checks beside it:
``eco-counts`` passed (87 added, 0 removed, 25 resized: 112 of 42,675,
0.26%; no banned instance), ``eco-clock-report`` passed at every corner
(insertion 341.1 / 274.4 / 250.5 ps, skew 74.8 / 57.4 / 60.3 ps at SS / TT /
FF; the guards of 340 and 72 ps missed at SS) and ``eco-scan-sim`` passed
(all 8 chains). The slack miss is the one that the two-corner reading below
hides from the stage: it read -4.2 ps where a slow-corner session reads
about 10 ps worse.

Reads of the result outside make
--------------------------------

Two OpenROAD sessions on r35's final database and the what-if's extraction
(the kit update's rules), each reading the functional constraints before the
parasitics:

- with the slow corner alone, as ``make whatif`` loads it: worst setup
  -14.8 ps at ``u_hit_queue.hit_data[50]``, the ``hit_ready`` input delay
  taken from the clock pin of ``u_lane[3].u_ctrl.result_word[28]`` (315.5 ps
  of insertion);
- with both corners loaded, as the ECO stages load them, reported at SS:
  -4.7 ps at the same endpoint along the same data path and capture clock,
  the input delay now taken from a leaf of ``u_window_and.cand_clk``
  (305.4 ps).

The port delays are set at the mean clock arrival (``at_mean_arrival`` in
the functional constraints), and the register that serves as the reference
differs with the corners loaded, so a session with both corners reads the
hit and stream ports about 10 ps more optimistically at SS than a session
with the slow corner alone. The ECO stages make their setup decisions in a
two-corner session, which explains the difference between the stages'
readings (-2.1 and -4.7 ps) and the what-if's (-14.8 ps). The stages were
not changed in this run.
