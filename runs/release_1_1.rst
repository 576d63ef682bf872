Release 1.1
===========

Release 1.1 is ``make signoff RELEASE=1`` at commit 7524c74, run in a clean
clone of that commit with an empty build folder and nothing else on the
machine. The clone lay beside the locked limits, so the ``lock`` check was
part of each level's verdict. It built every stage of all three levels from
synthesis, with no step outside make, and ran the whole ``signoff run
--release`` of ``amrum_spf`` and ``amrum_spf_eco`` with the project's checks
beside them. It started at 01:43 and ended at 05:56 (4 h 13 min)::

   signoff-run: SIGNOFF PASS amrum_spf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-eco: SIGNOFF PASS amrum_spf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: version 2's database was not built (make v2-eco failed), so amrum_spf_v2 has no sign-off run

**Version 2 (``amrum_spf_v2``) is not signed off in release 1.1.** Its ECO
ran to the repair on the incremental global route, and the route of its
changed nets with every other net held ended its 64 iterations with one
marker, so ``make v2-eco`` failed, the level got no database and no sign-off
run, and ``make signoff`` ended with an error after the other two levels'
runs, as it is written to (commit 7524c74). The item stood in
``signoff/pending`` as ``amrum_spf_v2:routing``. Run r31 then mended the
route on the release's repaired database, and the item open now is setup at
SS (``amrum_spf_v2:slack``).

Both reports of the first two levels carry ``"release": true`` and an empty
list of checks not run. The ``lock`` check passed on both (2 of 2 items),
and the record check passed on both (20 of 20 figures within 2% of
``runs/signoff.csv``, which holds r21's record).

Stages
------

Times are read from the files that each stage wrote and from the run's log.

==================  =================  ==========================================
Stage               Time (4 threads;   Result
                    routes 12)
==================  =================  ==========================================
Synthesis           1 min              40,415 cells
Floorplan, grid     4 min              52.0% at the floorplan
Placement           5 min              scan chains stitched, 2,044 x 6, 2,045, 79
Clock tree          6 min
Global route        7 min
Detailed route      1 h 9 min          ``19,415, 3,044, 2,217, 99, 5, 5, 0``
                                       markers, the course of r21 and release
                                       1.0
ECO stage, finish   18 min             extraction, netlist, GDS
Kit-update ECO      6 min              no change needed (setup +7.2 ps at SS)
Version-2 synthesis 1 min              the reference netlist
Version-2 ECO       36 min             steps 1 to 9 (step 3 434 s, step 6 272 s,
                                       step 7 539 s, step 8 729 s)
Version-2 route     51 min             access check, then 64 iterations of the
                                       held route (2,666 s, 21.8 GB peak): 1
                                       marker left, the stage failed
Sign-off            48 min a level     ``amrum_spf`` 05:08 to 05:56,
                                       ``amrum_spf_eco`` beside it, six jobs
                                       each
==================  =================  ==========================================

The longest sign-off checks were drc (2,875 s and 2,920 s), mutants (2,832 s
and 2,860 s) and routing (1,946 s and 2,083 s).

Figures of the first two levels
-------------------------------

The figures that the reports write equal release 1.0's: cell area
8,469.1 um2, power 120.34 and 120.4 mW, setup at SS +24.5 ps (first level)
and +7.2 ps (kit-update level), hold +5.7 and +6.9 ps at FF, 62,693 timed
endpoints. The project's checks in the same run:

- ``make clock-report`` at SS, TT and FF on both levels (the kit-update level
  on the update's extraction): passed; insertion 332.1 and 336.1 ps at SS,
  skew 71.5 and 70.3 ps at SS.
- ``make check-floorplan``: passed.
- ``make scan-sim`` and ``make eco-scan-sim``: all 8 chains of each final
  database shift with the listed length, inversion and order over 32
  snapshots.
- ``make reset-sim``: passed.
- ``make cell-report``: 0 banned instances, SLVT 8.0%.
- ``make eco-counts``: 0 added, 0 removed, 0 resized of 42,567; 0 banned.
- ``make shift-fanout``: every end deselected while shifting.
- The what-if check on the first level: setup +7.2 ps at SS on the kit
  update's extraction, the limit met and the first closure's 15 ps guard
  missed at one endpoint (``u_window_and.cand_window_any[4]``), as in
  release 1.0.

Version 2 in the release run
----------------------------

The ECO's figures from ``build/amrum_spf_v2/logs`` of the run:

- 35 new registers and 32 changed; 361 cells copied in the cone step; 482
  instances added, 87 removed, 0 resized of 42,567 (1.34%), 0 banned, 707
  nets to route.
- Three new clock leaves: 17 and 17 flops of the register unit (11.6 and
  15.5 um wide) and one flop of the input stage. Clock at SS after the ECO's
  placement: insertion 336.1 ps, skew 68.4 ps, clock-pin slew 51.9 ps; at
  TT 254.5 ps, 39.0 ps and 47.0 ps; at FF 214.9 ps, 28.6 ps and 45.6 ps.
- After the repair on the global route's estimate: no slew, capacitance or
  fanout pin over; setup +7.2 ps and hold +13.5 ps at SS, hold +5.1 ps at
  FF. Eight of the new counter's flops took SLVT twins for setup (r30:
  four), so the run made by make differs from r30, whose last steps ran
  outside make.
- The held route went ``1,205, 233, 188, 47, 25, 20, 20``, then 1 marker from
  iteration 8 on, with brief rises to 2, 4, 8 and 12, and ended at iteration
  64 with one M2 short between the changed net ``eco_v2_tapnet_30`` and a
  held wire, at (152.077, 46.620) um. The markers of the later iterations
  lay at the input pins of the same new OA222x2 gate as r30's (nets
  ``_21112_`` and ``_21347_``).

What failed or was not run
--------------------------

- ``make v2-eco`` failed at the held route (one marker), so version 2 has no
  final database, no sign-off run, no rows in ``runs/signoff.csv`` and no
  hand-off views from this release.
- The project's version-2 checks on a final database (clock report, scan
  shift, cell report, ECO counts) did not run, having no database to read.
- ``make handoff`` was not part of the release run; the first two levels'
  views are release 1.0's, from identical databases.
- ``antenna`` is not applicable: the kit has no antenna rules. ``rebuilt``,
  ``levels`` and ``faults`` list nothing for this block; ``frozen`` applies
  to the kit-update level only.
- The what-if guard of +15 ps is missed by 7.8 ps at one endpoint (a plan
  target, not a limit).
