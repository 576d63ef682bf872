r26: held wires merged per net, route of the changed nets
=========================================================

The build folder was lost again, so r26 first rebuilt every database from
the committed files (``make eco-kit``, at commit b291668), then ran ``make
v2-route`` (repair and route) with the route scripts of commit 286f752:
each held net's boxes merged per layer before they become obstructions
(``merge_boxes``), the scratch sessions on a fixed twelve threads, and a
marker report every fourth iteration. The ECO script itself was as in r25
(gates padded by three sites). The route did not converge and was stopped
in iteration 18, to make room for r27.

The rebuilt first level
-----------------------

This rebuild repeated release 1.0. The first level's detailed route went
19,415, 3,044, 2,217, 99, 5, 5 and 0 markers in seven iterations, as the
release did, and the kit-update ECO found nothing to repair, with setup
+7.2 ps and hold +6.9 ps on the update's extraction and the release's clock
(insertion 336.1 / 254.5 / 214.9 ps and skew 70.3 / 40.4 / 28.6 ps at SS /
TT / FF). r24's rebuild, on another machine, had routed in five iterations
with setup +16.5 ps; that difference was not seen again here, and its cause
is still unknown.

The ECO to the global route
---------------------------

35 new and 32 changed registers; 326 gates padded in step 6, 369 new cells
legalized (the farthest, ``u_regs.stall_cycles[1]``, 17.1 um from its
target), no cell had to move clear of held wires. New clock leaves of 17,
17 and 1 flops, 15.3, 22.0 and 0 um wide (limit 24). Clock after the new
leaves, on the update's RC: insertion 336.1 / 254.5 / 214.9 ps, skew 69.3 /
39.7 / 28.6 ps, clock-pin slew 51.9 / 47.0 / 45.6 ps. Before repair 126
slew misses, 1 capacitance miss and setup -477.2 ps at SS; the repair added
40 cells; after it 0 misses, setup +3.8 ps at SS and +168.0 ps at FF, hold
+13.5 ps at SS and +6.9 ps at FF. 451 added, 87 removed, 0 resized of 42,567
(1.26%, target under 2%), 0 banned, 676 nets to route.

The access session found no held wire too close to the 466 new cells and an
access point on every one of 5,420 pins. The 14,365 held nets in the route
region had 611,544 boxes, merged into 321,521 obstructions.

Route
-----

Markers after each iteration::

   r26: 1293, 417, 332, 124, 82, 66, 66, 49, 49, 43, 43, 42, 40, 40, 40, 40, 39, 89
   r25: 2285, 635, 637, 265, 160, 141, 118, 98, 95, 95, 91, 89, 89, 75, 72, 72

Ordinary iterations took 1 to 2.5 minutes at twelve threads, the router's
"stubborn tiles" iterations (7, 11, 14, 17) 8 to 9 minutes each; peak
memory 23.7 GB. The merge removed nearly all end-of-line keep-out markers
against held metal: at iteration 4, 6 of 40 keep-out markers were against
obstructions (r24: most of 79). The report of iteration 16, 39 markers::

   Short              M2  26   (17 against held wires, 9 between routed nets)
   Lef58EolKeepOut    M2   9   (between routed nets)
   Lef58SpacingEOL    M2   3
   Metal Spacing      M3   1

29 of the 39 lie in x 150 to 160 um, y 40 to 60 um, where the copied gates
stand at 150 to 210 signal pins per 25 um2 among the held wires (held M2
takes about 15% and held M3 about 33% of the tracks there). Each of the 17
shorts against held wires lies on the M2 landing of a new cell's pin, under
a held M2 wire that crosses the cell (for example ``eco_v2_47658/B2`` under
``_22109_``); the pins had access points, but the router found no clean way
out of them beside the other new nets. Of the 15 new-cell pins so shorted,
4 had only one M2 track over them free of held wires, and the rest 3 to 7.

Decided
-------

- The merge is kept: it removes keep-out faults that the real, merged metal
  does not have, and the route fell faster and lower than in any earlier run.
- The faults that remain come from the density of new pins in the register
  unit. r27 pads the ECO's gates by six sites instead of three.
