r22: version-2 ECO to the repaired global route
===============================================

r22 is the first run of the version-2 functional ECO (``flow/lib/eco_v2.tcl``)
on the kit-update level's final database of release 1.0. The patched RTL was
synthesized once with the flow's own script (``make v2-synth``: 40,638 cells,
35 flops more than the release), and the ECO script carried the difference
into the routed database up to the repair on the incremental global route.
The detailed route of the changed nets did not complete in this run, so
version 2 has no final database, no sign-off run and no hand-off views yet.
The ECO script's steps ran at commit ac83d2a from
``build/amrum_spf_v2_eco``, steps 1 to 7 in one session (761 s) and steps 8
and 9 again from the placed database after a fix in the repair (555 s).

The start database is byte for byte the one that the release's sign-off run
exported (``final.odb`` of ``amrum_spf_eco``).

Cones and cells
---------------

The 35 new registers were found as the reference's flops that the database
lacks. The 32 ``u_regs.read_local`` registers are named in the script as the
changed ones, because a structural comparison of the released and the
version-2 synthesis flags 1,748 registers whose cones ABC mapped differently
in the two runs. The equiv and rtl checks of the level will judge the list.

=========================================  =========================
Item                                       Count
=========================================  =========================
Gates copied from the reference cones      326 (53 reference buffers
                                           left out)
Leaf pins joined to the nearest buffer of  154
their tree
Gates left without a load and removed      87
Clock leaf buffers and delay cells         3 leaves, 5 delay cells
Tap buffers for released nets with far     39
new loads
Cells added by the repair                  33
Instances added, removed, resized          441, 87, 0 of 42,567
                                           (1.24%, target under 2%)
Banned instances                           0
Nets to route                              666
=========================================  =========================

A Yosys equivalence run on the repaired database's netlist matched the
next-state functions of the 67 new and changed registers with the
reference's, and those of the other 14,364 registers with the start
database's. A control run that compared the start netlist with the reference
failed, as it should. ``scripts/scan_shift_sim`` with the new listing passed
on all eight chains (chain 0 2,045 flops with the stall flop, chain 1 2,078
with the 34 flops of the register unit).

Clock
-----

The new flops hang on leaves of their own, 17, 17 and 1 flops, at most
16.6 um wide. A first version hung them on branch nets directly, and the
register unit's leaves then came early, so that skew at SS rose from 70.3 to
122.2 ps in one trial. Each new leaf now copies the delay cells that its
neighbouring released leaf has on the same branch. The figures are from
``scripts/clock_report.tcl`` on the kit update's RC, one session a corner,
with the start's extraction and placement estimates for the changed nets.

======  ============================  ========================
Corner  Before (insertion/skew/slew)  After
======  ============================  ========================
SS      336.1 / 70.3 / 51.9 ps        336.1 / 69.3 / 51.9 ps
TT      254.5 / 40.4 / 47.0 ps        254.5 / 39.7 / 47.0 ps
FF      214.9 / 28.6 / 45.6 ps        214.9 / 28.6 / 45.6 ps
======  ============================  ========================

Two released branch nets, ``clknet_3_0_0_clk_core`` and
``clknet_3_2_0_clk_core``, each gain one input from the new leaves and are
on the route list.

Repair
------

Untouched nets were timed on the start extraction and changed nets on the
global route's estimate, with the kit-update ECO's margins and order.

=============  =====================  ========  ========  =======  =======
Point          Slew / cap / fanout    Setup SS  Setup FF  Hold SS  Hold FF
=============  =====================  ========  ========  =======  =======
Before repair  100 / 0 / 0            -295.1    +168.7    +13.5    +6.9
After repair   0 / 0 / 0              +6.7      +168.0    +13.5    +6.9
=============  =====================  ========  ========  =======  =======

The worst endpoint after repair is ``u_regs.stall_cycles[17]`` (+6.66 ps),
beside the released ``u_window_and.cand_window_any[4]`` (+7.24 ps). Three
tool faults were worked round in the script. ``repair_design`` stops with
RSZ-3006 on a net whose released loads are held, so each such net first gets
a tap buffer for its new loads. Editing a net after its SPEF is read stops
the repair with EST-0104, so the taps are made before the global route.
``sta::max_fanout_violation_count`` crashed with signal 11, so fanout misses
are counted from ``report_check_types``.

Route
-----

Two ways of routing the 666 nets were tried and neither completed.

The held-net route (``flow/lib/eco_v2_route_scratch.tcl``) reads the DEF in
a scratch session, makes every other net special wiring and routes the
changed nets alone. On a test ECO of a few buffers, the pin access of the
new cells and their neighbours passed (93 pins), and the special wiring read
back equal to the start's (1,685 nets, 27,218 shapes), but the router's
first iteration reported 58,251 to 124,508 markers and grew past 20 GB even
for a region of 37 x 103 um. A later attempt stopped inside the router
(``vector<bool>::_M_fill_insert``).

A plain detailed route of the repaired database with every other wire in
place, as the kit-update ECO does it, took 8 minutes of pin access and then
stopped at 70% of its first iteration with::

   [ERROR DRT-1231] Pin u_lane\[6\].u_ctrl.row\[12\]$_DFF_P_/SE does not have access point

That flop stands about 145 um from the nearest new cell, so no new cell took
its access. The session destroyed the five nets of that flop and started
again, and was then stopped by the out-of-memory killer at 28.0 GB, beside a
second router session of 31 GB. It was not started again in this run.

Not run
-------

Detailed route, fill, extraction and GDS of version 2, its whole sign-off
run, its project checks on a final database, its hand-off views, a layout
picture with the ECO's cells marked, and release 1.1.

Known miss
----------

``make v2-reset-sim`` fails on the correct patched RTL with ``ID read
0x53500220, expected 0x53500120``: the reset testbench
(``tests/reset_x_tb.sv``) expects version 1's ID, and ``scripts/reset_sim``
takes no other testbench. It needs a version-2 patch of that testbench and a
way for the script to take the patched copy. The check's bad input (ENABLE
without its reset) failed with 191 errors, as it should, but a pass on the
good input has not been seen.

The kit-update ECO's full log of release 1.0
(``build/amrum_spf_eco/logs/eco_kit.log``) was overwritten by the
interrupted recipe that deleted the level's ``final.odb``; the release's
filtered progress lines remain.
