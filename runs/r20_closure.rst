r20: closure run
================

r20 is the first closure with the two fixes that r19 left: leaf buffers at
the centre of their registers, and an ECO stage that repairs by
threshold-voltage swaps before it adds cells. ``make route`` ran at commit
7f5c74a in an empty build folder. ``make signoff`` then ran three times in
the same folder, and took the stages up to detailed routing as they were,
because their inputs' content had not changed (the later commits change
only the ECO stage, the makefiles, the sign-off configuration and
documents). The first two stopped in the ECO stage's route. The third, at
commit 2f0b740, was ``make signoff ECO_SWAPS_ONLY=1``, which keeps the ECO
stage's swaps alone. Its sign-off step judges IR drop at SS. Every stage ran
from make, with no step by hand.

Stages
------

==================  =================  ==========================================
Stage               Time (4 threads;   Result
                    route 12)
==================  =================  ==========================================
Synthesis           1 min              40,425 cells
Floorplan, grid     4 min              die 361.800 x 180.900 um, 52.0%
Placement           6 min              272 slew nets repaired
Clock tree          7 min              157 leaf buffers moved, 914 delay cells,
                                       907 hold buffers
Global route        9 min              WNS 0, hold +8.9 ps, no overflow
Detailed route      1 h 27 min         0 markers after 7 iterations, 28.3 GB peak
ECO (buffered)      1 h 3 min, twice   stopped by DRT-1231 in the route
ECO (swaps alone)   13 min             10 swaps, 9 slew pins left at SS
Finish              6 min              extraction, netlist, GDS
Whole sign-off      55 min             SIGNOFF OPEN, 27 passed
==================  =================  ==========================================

Detailed routing went ``19,542, 3,091, 2,121, 56, 5, 5, 0`` markers, the
same course as r19 in 1 h 20 min of router time instead of 2 h 8 min, with
twelve threads instead of eight.

Clock leaves
------------

The tree builder had left the leaf buffers of the verify engines' gated
trees up to 80 um from their registers, and its dummy loads (``clkload*``,
inverters whose outputs drive nothing) on the same nets further off. The
tree script now moves every leaf buffer that drives only register clock
pins to their centroid, with its dummy loads beside it. On r19's placement
the tree's own estimate at TT went from 100.1 ps to 47.8 ps of clock-pin
slew, and skew from 49.2 ps to 46.6 ps::

   clk_core: 157 leaf buffers moved to their registers' centre, the farthest by 68.2 um
   clock_report: clk_core clock-pin slew 47.8 ps at TT, u_verify[0].u_engine.compare_offset[12]$_DFF_P_/CLK: limit 60 ps met, guard 54 ps met
   clock_report: clk_core skew 46.6 ps at TT: limit 80 ps met, guard 72 ps met

A first version left the leaves alone whose nets carry a dummy load, which
were exactly the four that missed (100.1 ps still).

ECO stage
---------

A cell of the kit comes in three threshold voltages with one outline, one
pin shape and one wiring, so a swap between them needs no new route. The
stage now swaps first: the driver of a slew miss to a faster twin, cells of a
failing setup path to faster twins on the kit update's extraction at SS, and
cells of a failing hold path, or the capturing register, to slower or faster
twins. Each swap stays only if its pin or endpoint improved and the design's
worst setup and hold slack kept their floors. New or resized cells, with
placement and a detailed route, come only for what the swaps leave.

On r19's routed database the swaps alone cleared every miss (13 swaps, no
new cell), and ``signoff run --only slack,electrical,clocks`` on the result
passed slack (setup +27.1 ps, hold +4.6 ps) and electrical, while clocks
kept r19's tree miss. OpenSTA's incremental update left the required times
at a swapped register's pins stale (``worst_slack`` read -850.8 ps where the
path, found afresh, met setup by 240 ps), so arrivals and required times are
found again after each swap.

On r20's routed database the swaps left one net::

   eco swap: slew wire744 BUFx16f_ASAP7_75t_R -> BUFx16f_ASAP7_75t_SL (pin _54086_/B, -20.7 ps to -17.7 ps)
   eco: 4 slew, 2 setup and 4 hold swaps; then 9 slew pins over, setup 19.3 ps (1.7 ps on the kit update's extraction), hold 5.6 ps
   [INFO RSZ-0038] Inserted 22 buffers in 14 nets.
   eco: 32 changed cells, 10 of them threshold-voltage swaps
   eco: 533 nets routed again

``wire744`` is a ``BUFx16f``, the kit's strongest buffer, driving a wide
net whose slew at SS is set by its wire, so only buffering mends it. The
first attempt of the stage's route stopped 8 minutes into its first
iteration on a pin of an untouched register beside the new buffers::

   [ERROR DRT-1231] Pin u_cand_queue.g_entry\[4\].entry\[25\]$_DFF_P_/D does not have access point

The stage now routes again with the nets of that pin's cell stripped too,
up to five times. The second attempt started over from pin access, passed
that pin, and went on to 4,144 and 1,266 markers in its first two
iterations, then stopped the same way on another register of the candidate
queue, 40 minutes in::

   [ERROR DRT-1231] Pin u_cand_queue.g_entry\[1\].entry\[43\]$_DFF_P_/D does not have access point

Each attempt reroutes the whole die, so a third could not finish within
the session. The stage was stopped and run again with ``ECO_SWAPS_ONLY=1``,
which writes the swapped database with its routed wires as they are and
leaves the slew miss listed::

   eco: 4 slew, 2 setup and 4 hold swaps; then 9 slew pins over, setup 19.3 ps (1.7 ps on the kit update's extraction), hold 5.6 ps
   WARNING: eco: ECO_SWAPS_ONLY=1 keeps the swaps alone, with the misses above left
   eco: 10 changed cells, 10 of them threshold-voltage swaps
   _54086_/B                             320.00  337.68  -17.68 (VIOLATED)

Two causes remain for the next run. The net of ``wire744`` should be split
before routing, where the repair at global route read its slew below the
10% margin. And the ECO stage's route should not stop on pins of untouched
registers: both stops were D pins of the candidate queue's registers next
to the rerouted nets.

Whole sign-off
--------------

``make signoff ECO_SWAPS_ONLY=1`` at 2f0b740 ran the whole ``signoff run
--record`` (six jobs) and the project's checks beside it, and is recorded in
``runs/signoff.csv``::

   OPEN  electrical   11 of 13 items passed, 1086 s
           fail slew/func/FF: 9 pins over; worst _54086_/B 0.3377 ns (at most 0.32), _53805_/B 0.3375 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 1090 s
   PASS  clocks       16 of 16 items passed, 1809 s
   PASS  ir           2 of 2 items passed, 2086 s
   PASS  drc          3 of 3 items passed, 3289 s
   SIGNOFF OPEN amrum_spf (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +19.3 ps at SS, +127.8 ps at TT and +173.3 ps at FF; hold +12.7,
+9.9 and +5.6 ps. Shift-mode setup is +292.0 ps at SS. The clock-pin slew,
r19's third miss, is 44.2 ps at TT. IR drop, now judged at SS, is 1.15%
(7.24 mV). The project's checks pass: clock report (SS, TT, FF), floorplan
(10 of 10), scan shift through all 8 chains, reset simulation, cell report
(0 banned, SLVT 8.0%), shift fanout, and what-if (setup +1.7 ps at SS,
limit met, guard missed).

Figures
-------

====================================  ===================  ===================
Figure                                r19 (af271a4)        r20 (2f0b740)
====================================  ===================  ===================
Cells routed                          42,493               42,465
SLVT share                            7.9%                 8.0%
Setup at SS, func                     +16.4 ps             +19.3 ps
Hold, worst corner                    -3.4 ps (FF)         +5.6 ps (FF)
Slew pins over                        8 (SS)               9 (one net)
Insertion at SS (extracted)           329.4 ps             332.3 ps
Skew SS / TT / FF (extracted)         70.9 / 43.7 / 39.6   73.5 / 43.3 / 29.0
Clock-pin slew at TT                  71.5 ps              44.2 ps
What-if setup at SS                   -2.6 ps              +1.7 ps
What-if clock-pin slew at TT          75.6 ps              46.7 ps
IR drop, worst rail                   1.09% (TT)           1.15% (SS)
Routed utilization                    53.5%                53.5%
====================================  ===================  ===================

Skew at SS rose by 2.6 ps with the moved leaves and misses the 72 ps guard
by 1.5 ps, within the 80 ps limit. The what-if setup keeps 1.7 ps at one
endpoint, below the 15 ps guard, which the kit-update ECO is to repair.
