r19: first closure run
======================

r19 is ``make signoff`` at commit af271a4 in an empty build folder, with the
fixes of this closure in place: the kit update's cells barred everywhere, the
2:1 die, design rules repaired with a 10% margin at every stage, the grid's
via stacks within the deck, reset pins held in shift mode, and flop names
kept through synthesis. Before the sign-off step the checkout was moved to
d043dfc, which changes no stage input. Every stage ran from make, with no
step by hand.

Stages
------

==================  =================  ==========================================
Stage               Time (4 threads;   Result
                    route 8)
==================  =================  ==========================================
Synthesis           1 min              40,425 cells, 31,369 um2 with macros
Floorplan, grid     3 min              die 361.800 x 180.900 um, 52.0%
Placement           5 min              272 slew nets repaired
Clock tree          6 min              892 delay cells, 755 hold buffers
Global route        6 min              WNS 0, hold +9.4 ps, no overflow
Detailed route      2 h 8 min          0 markers after 8 iterations, 26.9 GB peak
ECO                 1 h 17 min         stopped for memory in its route
==================  =================  ==========================================

Detailed routing went ``20,046, 2,975, 2,063, 67, 17, 2, 2, 0`` markers,
the same course as r15. On the extracted routed database::

   tns max 0.0
   wns max 0.0
   worst slack min -4.4
   _44381_/A1                            320.00  323.78   -3.78 (VIOLATED)

Whole sign-off on the routed database
-------------------------------------

The ECO stage was still routing when the whole run had to start, so the run
was made on a copy of the routed database, finished (extraction, GDS) by the
stage script ``flow/lib/finish.tcl`` unchanged, and recorded in
``runs/signoff.csv`` (``signoff run signoff/amrum_spf.toml -j 6 --record``
at d043dfc)::

   FAIL  electrical   11 of 13 items passed, 931 s
           fail slew/func/SS: 8 pins over; worst _44381_/A1 0.3238 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed, 938 s
           fail hold/func/FF: -0.003361 ns (at least 0), in_data[28] to u_stream_in.lane_bytes[28]$_DFF_P_/D; 2 of 31233 endpoints miss
   FAIL  clocks       14 of 16 items passed, 1603 s
           fail slew/func/TT: 71.462 ps (at most 60), u_verify[1].u_engine.compare_bytes[3]$_DFF_P_/CLK; 30 of 14396 pins over

The other 25 checks pass, drc (no marker beyond the rules that stock blocks
break), lvs, rtl (14,402 of 14,402 registers), equiv, gatesim, mutants,
coverage, crossings, sdc, constrained, ir (1.09%) and routing among them::

   SIGNOFF FAIL amrum_spf (not signed off): 25 passed; failed: slack, clocks, electrical

The verdict is FAIL rather than OPEN because the pending list of d043dfc was
empty. Setup meets at every corner, +16.4 ps at SS, which holds the 15 ps
guard band. Shift-mode setup is +278.6 ps.

The clock-pin slew misses sit on four leaves of the verify engines' gated
trees (``make clock-report``)::

   clkbuf_4_6_0_u_verify[1].u_engine.compare_clk/Y  BUFx12f  fanout 14, 14 pins over, worst 71.5 ps
   clkbuf_4_7_0_u_verify[1].u_engine.compare_clk/Y  BUFx12f  fanout 11, 10 pins over, worst 62.5 ps
   clkbuf_4_7_0_u_verify[0].u_engine.issue_clk/Y    BUFx12f  fanout  9,  7 pins over, worst 62.4 ps
   clkbuf_4_7_0_u_verify[0].u_engine.compare_clk/Y  BUFx12f  fanout 11, 11 pins over, worst 59.3 ps

The leaf buffers stand where the tree builder's topology put them, far
from their registers. ``clkbuf_4_7_0`` of ``u_verify[0]``'s compare clock
sits at (271.2, 88.3) um and drives 11 registers at x 237 to 244 um, y 35 to
40 um, and its sibling ``clkbuf_4_6_0`` spreads 9 registers over 44 um. No
stage moves a leaf buffer to its registers or repairs a clock net. The fix
that follows is a step in the tree script that moves each leaf buffer to
the centre of its registers before legalization, judged at the tree's stage
with ``make clock-report``.

ECO stage
---------

On extracted parasitics the stage found what sign-off found::

   [INFO RSZ-0034] Found 14 slew violations.
   [INFO RSZ-0038] Inserted 25 buffers in 14 nets.
   [INFO RSZ-0046] Found 6 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   [INFO RSZ-0098] No setup violations found
   eco: 31 new or resized cells
   eco: 252 cells beside the changed ones
   eco: 682 nets routed again

Setup needed nothing at its 15 ps margin. The router's first iteration
again went over the whole die (25 minutes, 3,532 markers), as in r17, so
31 changed cells cost about as much as a full route's later iterations.
The stage's route was in its second iteration (1,813 markers at 50%) when
the kernel stopped it for memory (29 GB resident), because the whole
sign-off run had been started beside it. Detailed routing needs the machine
to itself, as r16 had already shown. So r19 has no ECO database, and
``make signoff`` stopped at the ECO stage. The stage also needs a cheaper
route: destroying the wires of the neighbours' nets makes the router's
first iteration cover the whole die again.

Figures
-------

====================================  ===================  ===================
Figure                                r15 (b0a07d2)        r19 (af271a4)
====================================  ===================  ===================
Die                                   359.154 x 181.710    361.800 x 180.900
Cells routed                          40,903               42,493
Banned instances                      8,101 (19.81%)       0
SLVT share                            6.4%                 7.9%
Setup at SS, func                     +10.7 ps             +16.4 ps
Hold, worst corner                    -1.0 ps (FF)         -3.4 ps (FF)
Shift-mode setup                      -2.5 ns              +278.6 ps
Slew pins over at SS                  1,077                8
Insertion at SS (extracted)           324.5 ps             329.4 ps
Skew SS / TT / FF (extracted)         81.9 / 74.6 / 75.6   70.9 / 43.7 / 39.6
Clock-pin slew at TT                  61.3 ps              71.5 ps
DRC markers (sign-off deck)           610                  0
RTL check, registers                  42 differ            all 14,402 equal
Routed utilization                    53.3%                53.5%
====================================  ===================  ===================

What-if on the kit update's extraction
--------------------------------------

``make whatif`` on the same database (capacitance x1.10 on M1 to M4 and
x1.06 on M5 to M7)::

   whatif: setup WNS -2.6 ps, TNS -2.6 ps at SS: limit 0 ps missed, guard 15 ps missed
   whatif: 3 endpoints below the 15 ps guard, 1 below 0, 31 cells on their worst paths
   clock_report: clk_core insertion 334.4 ps at SS: limit 350 ps met, guard 340 ps met
   clock_report: clk_core skew 70.9 ps at SS: limit 80 ps met, guard 72 ps met
   clock_report: clk_core clock-pin slew 75.6 ps at TT: limit 60 ps missed, guard 54 ps missed

Insertion and skew hold the guard band on the scaled extraction at every
corner. Setup misses by 2.6 ps at one endpoint, and three are below the
guard, all ``u_window_and.cand_window_any`` from ``partial_sop`` on 19-stage
paths, with 31 cells on them: an ECO of a few instances. Clock-pin slew
rises by 4 ps on the leaves that already miss.
