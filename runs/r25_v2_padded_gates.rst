r25: the ECO's gates padded, route of the changed nets
=======================================================

r25 ran, at commit ff95dae, ``make v2-repair`` and ``make v2-route`` on r24's rebuilt start with
the ECO's gates padded by three sites on each side in every legalization
(``pad_new_gates``), the fix that r24's markers called for. It was stopped
after iteration 15 of the route, not converged, because the session had to
land; version 2 still has no final database.

The ECO to the global route
---------------------------

409 gates padded. 23 new cells moved clear of held wires in 9 rounds (the
farthest 20.4 um); leaves of 17, 17 and 1 flops, 21.9, 12.9 and 0 um wide
(limit 24). Clock on the kit update's RC as in r24: insertion 335.6 / 254.3 /
214.8 ps, skew 69.2 / 39.9 / 28.9 ps at SS / TT / FF. Before repair 126 slew
misses, 1 capacitance miss and setup -487.5 ps at SS (the gates stand
farther apart); after repair 0 misses, setup +5.7 ps at SS and +164.5 ps at
FF, hold +14.2 ps at SS and +6.9 ps at FF. 452 added, 87 removed, 0 resized
of 42,567 (1.27%, target under 2%), 0 banned, 677 nets to route. The access
session found no held wire too close to the 467 new cells and an access
point on every one of 5,425 pins.

Route
-----

Markers after each iteration, against r24's without padding::

   r25: 2285, 635, 637, 265, 160, 141, 118, 98, 95, 95, 91, 89, 89, 75, 72, 72
   r24: 2499, 1015, 896, 486, 309, 175, 166, 166, 161, 158, 158, 158, 147

The padding halved the markers at each iteration from the second on, but
the route still fell slowly at iteration 15 (72), at about 2 minutes an
iteration and 18 GB. It was stopped there, before the router wrote its
marker report, so the 72 were not classified.

Decided
-------

- Spreading the gates is the right direction: the markers fall faster and
  lower than in r24 or r23.
- It is not yet enough. The next runs should read the marker report of a
  short padded route first (``ROUTE_END_ITER``) and then widen the spread
  where the markers remain, for example by padding the gates more or by
  placing the cones' gates beside the released read path rather than at
  one centroid.

Not run
-------

Fill, extraction and GDS of version 2, its whole sign-off run, its project
checks on a final database, its hand-off views, its layout picture and
release 1.1.
