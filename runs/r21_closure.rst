r21: closure run, both levels
=============================

r21 is the first run of both levels from one make command. ``make signoff
RELEASE=1`` ran at commit 6077226 in a clean clone with an empty build
folder, and built every stage from synthesis to the final database of
``amrum_spf`` and the kit-update ECO of ``amrum_spf_eco``, with no step by
hand. Its sign-off step stopped at once on both levels::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``signoff`` takes the record of a level's figures from a run of its own, and
a release run then compares with it, so ``--record`` and ``--release`` cannot
be given together. Commit 8683181 makes ``make signoff`` record and
``make signoff RELEASE=1`` apply the release bars alone. ``make signoff`` at
8683181 then ran in the same folder. It took every stage as it was, because
no stage's inputs had changed in content (the commits between change only
the makefiles' sign-off targets, the hand-off target and the
specification), and ran the whole ``signoff run --record`` of both levels
with the project's checks beside them.

Stages
------

==================  =================  ==========================================
Stage               Time (4 threads;   Result
                    route 12)
==================  =================  ==========================================
Synthesis           1 min              40,415 cells
Floorplan, grid     4 min              die 361.800 x 180.900 um, 52.0%
Placement           5 min              272 slew nets repaired
Clock tree          7 min              157 leaf buffers moved, 907 hold buffers
Global route        11 min             137 buffers in 69 slew nets at the 20%
                                       margin; WNS 0, hold +9.0 ps, no overflow
Detailed route      1 h 29 min         0 markers after 7 iterations, 27.9 GB peak
Kit update          less than 1 min    RC settings, extraction rules, 9 banned
ECO stage           11 min             7 swaps, no new cell, no route
Finish              5 min              extraction, netlist, GDS
Kit-update ECO      7 min              no change needed (setup +7.2 ps at SS)
Whole sign-off      52 min             both levels side by side, 6 jobs each
==================  =================  ==========================================

Synthesis to the final database of ``amrum_spf`` took 2 h 13 min (05:18 to
07:31), and the kit-update ECO 7 minutes more. Detailed routing went
``19,415, 3,044, 2,217, 99, 5, 5, 0`` markers in 1 h 21 min of router time,
the course of r20.

Slew at global route
--------------------

r20 left one net over the 320 ps slew limit on its routed extraction:
``wire744``, a ``BUFx16f`` driving 37 ``OAI21x1`` B pins spread over 46 um.
Its slew comes from the wire, 10 ps at the driver and 278 ps at the far pin
on global-route parasitics, and 338 ps there when extracted, 21% more. The
global-route repair kept a 10% margin (288 ps), so it let the net through,
and only the ECO stage's buffers and a new detailed route could mend it.
The repair at global route now keeps a 20% slew margin. On r20's tree
database it buffered 69 nets (137 buffers) against 23 before, and the far
pin read 154 ps. Three of the buffers lay over the seam of two lane macros,
where the nearest row is up to 34 um to the side and 84 um below, beyond the
legalizer's default reach of 500 sites and 100 rows (DPL-0036), so the
reach is 100 um at that stage. Setup and hold at global route stayed as in
r20 (WNS 0, hold +9.0 ps against +8.9 ps).

On r21's routed database no pin is over the slew limit, and the ECO stage
needed no buffer::

   eco: 0 slew, 2 setup and 5 hold swaps; then 0 slew pins over, setup 24.5 ps (7.2 ps on the kit update's extraction), hold 5.5 ps
   eco: 7 changed cells, 7 of them threshold-voltage swaps

Before the swaps, hold was +0.1 ps and setup on the kit update's extraction
-0.3 ps at ``u_window_and.cand_window_any[5]``.

Kit-update ECO
--------------

``make eco-kit`` read the frozen database, extracted it with the kit update's
rules and found nothing to repair::

   eco_kit: before repair 0 slew, 0 capacitance and 0 fanout pins over, setup 7.2 ps, hold 6.9 ps
   eco_kit: 0 banned instances swapped in place, 0 resized
   eco_kit: 0 added, 0 removed and 0 resized instances, 0 nets routed again

``make eco-counts``::

   eco_counts: 42567 instances in the frozen database, 42567 in the ECO database
   eco_counts: 0 added, 0 removed, 0 resized (master changed)
   eco_counts: PASS 0 changed instances, 0.00% of 42567, under the 15% limit
   eco_counts: PASS no instance of a cell that the kit update bans

The ECO level is therefore the frozen layout under the updated kit: its
instances and their masters equal the frozen ones, and its extraction is the
kit update's. Its database, netlist and GDS are written anew by the ECO
script.

Whole sign-off
--------------

``make signoff`` at 8683181 ran ``signoff run --record`` on both levels side
by side (six jobs each, 07:46 to 08:38), with the project's checks beside
them, and is recorded in ``runs/signoff.csv``::

   signoff-run: SIGNOFF PASS amrum_spf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-eco: SIGNOFF PASS amrum_spf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The longest checks were drc (3,049 s and 3,054 s), mutants (3,043 s and
2,934 s), routing (2,287 s and 2,289 s) and ir (1,771 s and 1,622 s). The
project's checks all passed: clock report, floorplan (10 of 10), scan shift
through all 8 chains, reset simulation, cell report (0 banned, SLVT 8.0%),
shift fanout and what-if on the first level; eco-counts, the clock report on
the update's extraction and the scan shift on the ECO level.

Figures
-------

====================================  ===================  ===================  ===================
Figure                                r20 (2f0b740)        r21 ``amrum_spf``    r21 ``amrum_spf_eco``
====================================  ===================  ===================  ===================
Cells routed                          42,465               42,557               42,557
SLVT share                            8.0%                 8.0%                 8.0%
Setup at SS, func                     +19.3 ps             +24.5 ps             +7.2 ps
Setup at TT / FF                      +127.8 / +173.3 ps   +125.1 / +171.1 ps   +122.6 / +169.1 ps
Setup at SS, scan_shift               +292.0 ps            +292.7 ps            +276.8 ps
Hold SS / TT / FF                     +12.7 / +9.9 / +5.6  +12.5 / +9.6 / +5.7  +13.5 / +10.5 / +6.9
Slew pins over                        9 (one net)          0                    0
Insertion SS / TT / FF (extracted)    332.3 / 251.5 /      332.1 / 251.1 /      336.1 / 254.5 /
                                      212.2 ps             211.6 ps             214.9 ps
Skew SS / TT / FF (extracted)         73.5 / 43.3 / 29.0   71.5 / 41.1 / 27.9   70.3 / 40.4 / 28.6
Clock-pin slew at TT                  44.2 ps              44.4 ps              47.0 ps
IR drop, worst rail, SS               1.15%                1.15%                1.15%
Power at SS                           120.34 mW            120.34 mW            120.40 mW
Routed utilization                    53.5%                53.5%                53.5%
Verdict                               OPEN (electrical)    PASS                 PASS
====================================  ===================  ===================  ===================

Every guard band of the first closure is met on ``amrum_spf`` except the
what-if setup, +7.2 ps at SS at ``u_window_and.cand_window_any[4]`` (20
stages) against the 15 ps guard; the limit is met there, and the ECO level
measures the same +7.2 ps. Skew at SS, 71.5 ps, now meets the 72 ps guard.

Release bars on r21's databases
-------------------------------

With the record committed (6755acf), ``make signoff RELEASE=1`` ran in the
same folder at that commit, to try the release bars before a release run.
It took every stage as it was. Beside it ran a clean-clone CI check and a
bad-input probe of the scan check.

- ``amrum_spf_eco`` passed under the release bars, with its figures within
  2% of the record (record check, 20 of 20 figures equal)::

     signoff-eco: SIGNOFF PASS amrum_spf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

- ``amrum_spf`` has no verdict. The kernel's out-of-memory killer stopped
  its ``signoff`` process (7.8 GB resident) about six minutes in, after
  equiv had passed, with the other level's run, CI and the probe on the
  machine's 47 GB::

     Out of memory: Killed process 32337 (python3) total-vm:11861744kB, anon-rss:7767664kB
     make[1]: *** [Makefile:127: signoff-run] Error 137

  The record run of both levels side by side, with nothing else on the
  machine, had finished. A release run should have the machine to itself.

- ``make signoff-run RELEASE=1`` at 83aaa7f then ran ``amrum_spf`` alone
  under the release bars (09:32 to 10:23), with its figures within 2% of the
  record. Memory in use peaked at 17.8 GB::

     signoff-run: SIGNOFF PASS amrum_spf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What was not run
----------------

- The release run: ``make signoff RELEASE=1`` on a clean checkout with an
  empty build folder, both levels with the release bars. The trials above
  judged both levels under those bars on r21's databases, in two runs.
- The sign-off step of r21 was not run from the empty folder at its final
  commit: the stages were built at 6077226, and ``make signoff`` at 8683181
  took them as they were, since no stage's inputs differ in content between
  the two commits.
- The ECO scripts' fallback of new cells with an incremental detailed route
  did not run, since nothing needed it. It stopped twice on r20 (DRT-1231).

Weakness found
--------------

A bad-input probe of ``make eco-scan-sim``, with two neighbouring flops of
chain 3 swapped in the chain listing, passed: the check judges each flop's
place by the bit that it holds after one pseudo-random pattern, and both
places expected the same bit. The check proves length, inversion and the
shift through every chain, but not the order of the listing. The same probe
of the clock report, against a 60 ps skew limit, failed as it should::

   clock_report: FAIL clk_core skew 70.3 ps at SS exceeds 60 ps
