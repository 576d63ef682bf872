r23: version-2 ECO with new cells cleared of held wires, and the held route
============================================================================

r23 ran ``make v2-repair`` and ``make v2-route`` at commit fe0a631 in the
version-2 build folder, from the kit-update level's final database of
release 1.0. It is the first run with the new cells kept clear of the held
wires and with the held nets as obstructions. The repair reached the global
route with every limit met; the route of the changed nets did not converge
and was stopped, so version 2 still has no final database. The run's build
folder was lost with its machine, so its figures here are those that its
logs printed while it ran; no layout picture was drawn.

Steps 1 to 5
------------

As in r22: 326 gates copied from the reference cones, 87 gates left without
a load removed, the new flops stitched as scan twins, three clock leaves of
17, 17 and 1 flops (21.6, 20.8 and 0 um wide; limit 24 um) with the delay
cells of their released neighbours. The database after the clock step was
byte for byte r22's, so the first steps repeat exactly.

Placement clear of held wires
-----------------------------

A held wire that passes within spacing of a new cell's pin or obstruction
cannot be mended by a route of the changed nets alone; r22's held route
stopped at 41 markers, 39 of them such crossings. Step 6 now places
blockages over the held wires that a new cell meets and legalizes again,
round by round. 22 new flops moved in 9 rounds, the farthest 17.98 um; step
8 moved none after the repair. Fill removed: 2,250, and 178 more after the
repair.

Clock (kit update's RC, before any route)
-----------------------------------------

======  ============================  ========================
Corner  Before (insertion/skew/slew)  After
======  ============================  ========================
SS      336.1 / 70.3 / 51.9 ps        336.1 / 69.3 / 51.9 ps
TT      254.5 / 40.4 / 47.0 ps        254.5 / 39.7 / 47.0 ps
FF      214.9 / 28.6 / 45.6 ps        214.9 / 28.6 / 45.6 ps
======  ============================  ========================

Repair
------

The repair now runs in a session of its own (step 8), because in the
session that placed and checked the clock it stopped with EST-0104.

=============  =====================  ========  ========  =======  =======
Point          Slew / cap / fanout    Setup SS  Setup FF  Hold SS  Hold FF
=============  =====================  ========  ========  =======  =======
Before repair  100 / 0 / 0            -305.7    \-        +13.5    +6.9
After repair   0 / 0 / 0              +5.8      +168.0    +13.5    +6.9
=============  =====================  ========  ========  =======  =======

40 tap buffers (one of them for setup) and 33 repair cells. Step times: 333 s
(placement), 456 s (clock check), 368 s (repair). Step 9 counted 442 added,
87 removed and 0 resized of 42,567 instances (1.24%), 0 banned, 667 nets to
route.

Route
-----

The route check session found no held wire too close to the 457 new cells,
held 14,365 nets as 611,544 obstruction shapes (read back equal), and found
an access point on every one of 5,327 pins (1,726 of new cells, 2,853 of
cells on the changed nets, 748 of cells beside them).

The route of the 667 nets, on four threads, reported these markers after
each iteration::

   2481, 961, 944, 388, 305, 219, 207, 167, 167, 158, 156, 147, 136, 136,
   136, 135, 135

at about 1.5 minutes an iteration after the first and 15 GB. It was not
converging and was stopped after the 17th iteration. The markers were not
read before the machine was lost; a short route that writes its marker
report is the next run's first step.

Decided
-------

- The clearing removes the crossings that held r22's route, and the clock
  and slack figures stay as in r22.
- The obstruction hold, as written, does not converge: 135 markers remain,
  against 41 with special wiring in r22 (39 of them crossings).

Not run
-------

Fill, extraction and GDS of version 2, its whole sign-off run, its project
checks on a final database, its hand-off views, its layout picture and
release 1.1.
