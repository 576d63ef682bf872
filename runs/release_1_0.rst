Release 1.0
===========

Release 1.0 is ``make signoff RELEASE=1`` at commit 70fd01e, run in a clean
clone of that commit with an empty build folder and nothing else on the
machine. It built every stage of both levels from synthesis, with no step by
hand, and ran the whole ``signoff run --release`` of ``amrum_spf`` and
``amrum_spf_eco`` with the project's checks beside them. It started at 11:50
and ended at 15:04 (3 h 14 min)::

   signoff-run: SIGNOFF PASS amrum_spf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff-eco: SIGNOFF PASS amrum_spf_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Both reports carry ``"release": true`` and an empty list of checks not run.
The record check passed on both levels (20 of 20 figures within 2% of
``runs/signoff.csv``, which holds r21's record).

A first start at 780ee55 was stopped at global route, 14 minutes in, so that
the release would carry the scan check that proves chain order (70fd01e).

Stages
------

==================  =================  ==========================================
Stage               Time (4 threads;   Result
                    route 12)
==================  =================  ==========================================
Synthesis           1 min              40,415 cells
Floorplan, grid     3 min              die 361.800 x 180.900 um, 52.0%
Placement           5 min              scan chains stitched, 2,044 x 6, 2,045, 79
Clock tree          5 min              157 leaf buffers moved, 911 balancing
                                       delay cells, 907 hold buffers
Global route        8 min              137 buffers in 69 slew nets, 43 hold
                                       buffers; WNS 0, hold +9.0 ps, no
                                       overflow
Detailed route      1 h 31 min         0 markers after 7 iterations, 28.7 GB peak
ECO stage           15 min             2 setup and 5 hold swaps, no new cell,
                                       no route
Finish              4 min              extraction, netlist, GDS
Kit-update ECO      7 min              no change needed (setup +7.2 ps at SS)
Sign-off            53 min a level     ``amrum_spf`` 14:03 to 14:56,
                                       ``amrum_spf_eco`` 14:10 to 15:03, side by
                                       side, six jobs each
==================  =================  ==========================================

Times are read from the files that each stage wrote. Detailed routing went
``19,415, 3,044, 2,217, 99, 5, 5, 0`` markers, the course of r21, and every
figure below equals r21's: the flow repeats exactly at its fixed thread
counts. The layout picture of the release's final database (``make
picture``) is byte for byte ``runs/r21_final.png``.

The longest sign-off checks were drc (3,184 s and 3,159 s), mutants
(3,001 s and 3,063 s) and routing (2,168 s and 2,096 s).

Figures
-------

====================================  ===================  ===================
Figure                                ``amrum_spf``        ``amrum_spf_eco``
====================================  ===================  ===================
Verdict (release bars)                PASS, 28 passed      PASS, 29 passed
Cells routed                          42,557               42,557
Cell area                             8,469.1 um2          8,469.1 um2
SLVT share, banned instances          8.0%, 0              8.0%, 0
Setup at SS / TT / FF, func           +24.5 / +125.1 /     +7.2 / +122.6 /
                                      +171.1 ps            +169.1 ps
TNS, every corner and mode            0                    0
Setup at SS, scan_shift               +292.7 ps            +276.8 ps
Hold SS / TT / FF, both modes         +12.5 / +9.6 / +5.7  +13.5 / +10.5 / +6.9
Slew, capacitance, fanout             no pin over          no pin over
Insertion SS / TT / FF (extracted,    332.1 / 251.1 /      336.1 / 254.5 /
``make clock-report``)                211.6 ps             214.9 ps
Skew SS / TT / FF (SRAM clock pins    71.5 / 41.1 / 27.9   70.3 / 40.4 / 28.6
included)                             ps                   ps
Clock-pin slew at TT                  44.4 ps              47.0 ps
IR drop, worst rail, SS               1.15% (7.24 mV)      1.15%
Power at SS                           120.34 mW            120.40 mW
Routed utilization                    53.5%                53.5%
DRC, LVS                              clean, clean         clean, clean
Mutants, coverage                     96.7% (90% control), same
                                      100% lines, 99.5%
                                      branches
====================================  ===================  ===================

The kit-update ECO
------------------

``make eco-kit`` read the frozen database, extracted it with the kit update's
rules, and found nothing to repair::

   eco_kit: before repair 0 slew, 0 capacitance and 0 fanout pins over, setup 7.2 ps, hold 6.9 ps
   eco_kit: 0 banned instances swapped in place, 0 resized
   eco_kit: 0 added, 0 removed and 0 resized instances, 0 nets routed again

``make eco-counts`` on the release's databases::

   eco_counts: 42567 instances in the frozen database, 42567 in the ECO database
   eco_counts: 0 added, 0 removed, 0 resized (master changed)
   eco_counts: PASS 0 changed instances, 0.00% of 42567, under the 15% limit
   eco_counts: PASS no instance of a cell that the kit update bans

The ECO's slack on the update's extraction is +7.2 ps at SS, +122.6 ps at TT
and +169.1 ps at FF (setup) and +13.5, +10.5 and +6.9 ps (hold); its skew is
70.3, 40.4 and 28.6 ps and its insertion 336.1, 254.5 and 214.9 ps.

Project checks
--------------

All passed in the release run: the clock report at SS, TT and FF on both
levels (the ECO level on the update's extraction), the floorplan check (10
of 10; 52.0% at the floorplan, 52.3% placed, 53.5% routed), the scan shift
through all 8 chains of both final databases with the listed length,
inversion and order over 32 snapshots, the four-state reset simulation, the
cell report (0 banned, SLVT 8.0%), the shift-mode macro fanout proof (2,304
nets, every end deselected while shifting) and ``make eco-counts``. The
what-if check on the first level reported setup +7.2 ps at SS on the kit
update's extraction, the limit met and the first closure's 15 ps guard
missed at one endpoint (``u_window_and.cand_window_any[4]``, 20 stages).

``make handoff`` then wrote every view of both levels from the release's
databases (GDS, LEF abstract, a Liberty model per corner each in a session
of its own, netlist, SPEF per corner, SDC per mode).

What failed or was not run
--------------------------

- The ``lock`` check was not applicable in the release run: the clean clone
  lay where no locked limits stood beside it, and ``signoff`` reported that
  nothing was compared. ``signoff run --only lock`` then ran on the same
  clone with the locked limits in place, each level in its own output
  folder, and passed (2 of 2 items on each level). The release run's
  verdicts above do not include it.
- The what-if guard of +15 ps is missed by 7.8 ps at one endpoint (a plan
  target, not a limit; the limit is met, and the ECO level measures +7.2 ps).
- ``antenna`` is not applicable: the kit has no antenna rules. ``rebuilt``,
  ``levels`` and ``faults`` list nothing for this block; ``frozen`` applies
  to the ECO level only.
- The ECO scripts' fallback of new cells with an incremental detailed route
  did not run, since nothing needed it.
- Nothing failed.
