r30: on-grid access points kept free, faster twins for the counter's flops
=========================================================================

r30 ran the version-2 ECO at commit 344657b. It has r29's single delay
pattern for a unit's new leaves and two more changes:

- Each signal pin of an ECO gate that has on-grid access points (where an
  M2 track and an M3 track cross the M1 pin) keeps at least one of them
  free of held M2 (``pin_grid_points`` in ``flow/lib/eco_v2_shapes.tcl``).
  A session of the route's access step on r28's start (``pin_access``,
  with the held wires as obstructions) gave ``eco_v2_49310/Y`` one
  preferred access point, at (0.405, 0.045) um in the cell. That is on the
  pin's lower bar, on the first track of the row, under the held ``net1751``,
  where r28's route kept its short. On r28's repaired database, every
  on-grid point was taken at both output pins of r28's faults against held
  wires. The rule fails 12 ECO cells there.
- After the repair, the new registers of paths still short of setup take
  faster threshold-voltage twins, which keep outline, pins and wiring.

Steps 1 to 5 were r29's: their code did not change. Steps 6 and 7 ran
outside make, from r29's clock-step database, in one session, and step 8 in
a session of its own, as make runs them. The repair stage's content stamp was
then written by make and its outputs touched. ``make v2-route`` ran the
route.

The ECO to the global route
---------------------------

- At the placement, 72 cells lacked landings or free on-grid points (r28:
  67). They moved to the nearest clean site in one round, the farthest by
  10.58 um. New leaves of 17, 17 and 1 flops, 15.5, 11.6 and 0 um wide.
- Clock on the kit update's RC: insertion 336.1 / 254.5 / 214.9 ps, skew
  68.4 / 39.0 / 28.6 ps at SS / TT / FF, clock-pin slew 47.0 ps at TT.
- Before repair: setup -445.0 ps at SS. The repair design step stopped twice
  at ``net1922``, as in r28, and the repair added 58 cells. Then 27 cells
  moved to clean sites, the farthest by 9.56 um.
- Four flops of the counter took SLVT twins::

     u_regs.stall_cycles[0]   SDFHx1_ASAP7_75t_L -> _SL   (endpoint stall_cycles[24]:  4.9 -> 16.4 ps)
     u_regs.stall_cycles[24]  SDFHx1_ASAP7_75t_L -> _SL   (endpoint stall_cycles[24]: 16.4 -> 37.3 ps)
     u_regs.stall_cycles[2]   SDFHx1_ASAP7_75t_L -> _SL   (endpoint stall_cycles[18]: 16.5 -> 19.8 ps)
     u_regs.stall_cycles[18]  SDFHx1_ASAP7_75t_L -> _SL   (endpoint stall_cycles[18]: 19.8 -> 24.4 ps)

- After the repair and swaps: no misses; setup **+7.2 ps** at SS (the
  released worst path; r28 -7.9 ps) and +168.0 ps at FF; hold +13.5 ps at
  SS and +5.1 ps at FF.
- 481 added, 87 removed and 0 resized of 42,567 (1.33%, target under 2%);
  0 banned; 706 nets to route.

Route
-----

The access session found an access point on every one of 5,662 pins (348 s,
4.0 GB). Markers after each iteration::

   r30: 1224, 290, 236, 33, 7, 4, 4, 1, 1, 1, ... (1 or 3 up to the 31st)
   r28: 1265, 296, 256, 56, 25, 13, 12, 12, 3, 3, ...

From iteration 7 on, one M2 short was left between two routed nets at the
input pins of ``eco_v2_47744`` (OA222x2), the gate where r28 left its short
between two routed nets. It was between ``_21347_`` at pin A2 (a released
net that gained a new load) and the net of a neighbouring pin:
``eco_v2_tapnet_39`` at B1, or, in the report of iteration 32,
``eco_v2_tapnet_49`` at A1. No marker lay against a held wire.

The route was stopped after 31 iterations (about 25 minutes, up to 17.6 GB),
since it had held at one marker for 24 of them. The reports written at
iterations 8 to 32 each hold the one short. The placement data at this gate
is as follows. Held M2 crosses the gate on the row's third track
(``_22725_``, over C1, C2 and Y) and fifth track (``_22634_`` and
``_22435_``, over A1, A2, B2, C1 and C2). The four A and B pins, in
neighbouring columns, each keep two or three free landings on the same
tracks. No layout picture was drawn, because the level has no final
database.

Decided
-------

- Free on-grid access points removed both remaining faults against held
  wires. The faster twins closed setup on the global route's estimate,
  with four SLVT flops.
- What is left is one gate with six input pins on rerouted nets. Each of
  those pins has two or three free landings, and the neighbouring pins
  compete for the same tracks.
