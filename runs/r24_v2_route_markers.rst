r24: rebuilt start and the markers of the held route
=====================================================

The machine that held r23's build folder was lost, so r24 first rebuilt
every database from the committed files (``make eco-kit``, at commit
5710a47), then ran ``make v2-repair`` and a short route of the changed nets
(``ROUTE_END_ITER=12 make v2-route``) so that the router writes its marker
report. The route stage fails by design after a route with markers; the
report was read and the fix went into r25.

The rebuilt first level
-----------------------

The rebuild did not repeat release 1.0 exactly. Synthesis, placement, the
clock tree and the global route gave the release's figures (137 buffers in
69 slew nets and 43 hold buffers at the global route, hold +9.0 ps), but the
detailed route, at the same twelve threads, went::

   19,376, 2,883, 1,999, 104, 0

in five iterations, where the release went 19,415, 3,044, 2,217, 99, 5, 5, 0
in seven. The kit-update ECO then found nothing to repair, as in the
release, with setup at SS of +16.5 ps on the update's extraction (release:
+7.2 ps) and hold +6.9 ps. The version-2 figures below stand on this rebuilt
start, whose clock reads 335.6 / 254.3 / 214.8 ps of insertion and 70.2 /
40.6 / 28.9 ps of skew at SS / TT / FF (release: 336.1 / 254.5 / 214.9 and
70.3 / 40.4 / 28.6). The cause of the different route was not found; the
tools report the same versions as before.

The ECO to the global route
---------------------------

As r23, with 23 new cells moved clear of held wires in 9 rounds (the
farthest 18.7 um) and leaves of 17, 17 and 1 flops, 20.9, 22.6 and 0 um
wide. Clock after the new leaves, kit update's RC: insertion 335.6 / 254.3 /
214.8 ps, skew 69.2 / 39.9 / 28.9 ps, clock-pin slew 50.2 / 45.1 / 43.8 ps.
Before repair 81 slew misses and setup -310.2 ps at SS; after 0 misses,
setup +5.6 ps at SS and +164.5 ps at FF, hold +14.2 ps at SS and +6.9 ps at
FF. 445 added, 87 removed, 0 resized of 42,567 (1.25%), 0 banned, 670 nets
to route. The access session found no held wire too close to the 460 new
cells, held 14,363 nets as 610,928 obstruction shapes, and found an access
point on every one of 5,335 pins.

The markers
-----------

The route went 2,499, 1,015, 896, 486, 309, 175, 166, 166, 161, 158, 158,
158 and 147 markers in iterations 0 to 12 (about 8 minutes for the first, 1.5 to
2 for each after, 15 GB). The report of the last::

   Lef58EolKeepOut   M2  79      Short        M3   3
   Short             M2  29      Metal Spacing M1   2
   Lef58SpacingEOL   M2  16      Short        M4   1
   Metal Spacing     M2  14      other             3

   sources: 65 between two routed nets, 81 between a routed net and
   held obstructions, 1 on a routed net alone

115 of the 147 lie in one 10 um square, x 150 to 160 um and y 40 to 50 um,
and 143 within x 140 to 165 um and y 30 to 60 um. That box holds 418 of the
ECO's 445 added cells (53.7 um2) among 2,298 released cells (381.5 um2),
170 of them in the 10 um square. The copied gates stand at the centroids of
their neighbours, and every cone ends in the register unit's read path, so
they pile up there, abut one another, and their M2 pin access meets the
held wires and each other's in a space that the route of the changed nets
alone cannot widen.

Decided
-------

The markers are not a fault of the obstruction hold: they are local crowding
of the new gates. r25 gives the ECO's gates three sites of placement padding
on each side in every legalization, so that none abuts another and they
spread over about twice their area.
