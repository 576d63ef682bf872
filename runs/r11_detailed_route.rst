r11: one-hot word select, repair at global route, first detailed route
=======================================================================

r11 is the first run of the make flow through detailed routing, on commit
3a9f30d: the one-hot word select of each channel, setup and hold repair on
global-route parasitics, and the router on eight threads.

Synthesis gave 40,486 cells (42,556 in r10 with the binary index). Setup
met after placement, and the global route stage repaired the 85 violating
endpoints that its own parasitics showed::

   [INFO RSZ-0099] Repairing 85 out of 85 (100.00%) violating endpoints...
   [INFO RSZ-0032] Inserted 76 hold buffers.
   Design area 33523 um^2 53% utilization.
   tns max 0.0
   wns max 0.0
   worst slack min 8.1

Global routing ended with no overflow (M2 18.4%, M3 20.0%, M4 17.1%, M6
12.0%). The clock tree, however, came out at 386.7 ps insertion and 132.6 ps
skew at SS; r12 finds the cause.

Detailed routing converged slowly. The violations after each iteration, and
their kinds after the ninth::

   iteration   0      1     2     3     4    5    6    7    8    9
   violations  22248  4520  3886  1013  719  575  496  462  403  379

   Viol/Layer          M2     M3     M4     M5
   Metal Spacing        0      0      2      3
   Recheck              1      1      0      0
   Rect Only           12      0     69    291

By the ninth iteration almost every marker was Rect Only on M4 and M5, and
the count fell by 10 to 15% an iteration at about four minutes each, which
would have taken the router to its limit of 64 iterations. The run was
stopped in the tenth iteration, 2 h 37 min in, with no database written. The router reports
no places until it ends, so the cause is not yet shown. ASAP7 marks M4 and
M5 (and the layers above) rectangle-only, and every clock net is held to M5
to M7, so each of the 14,325 clock sinks takes a via stack from M1 to M5
through M4. Those stacks are the first suspect; the macro pins on M4 are the
second.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - Cells at synthesis / after global route
     - 42,556 / -
     - 40,486 / 40,811
   * - Setup WNS / TNS at SS at global route (ps)
     - -86.4 / -1,474.3
     - 0.0 / 0.0
   * - Hold at global route (ps)
     - -9.4
     - +8.1
   * - Clock insertion / skew at SS (ps)
     - not measured
     - 386.7 / 132.6
   * - SLVT share after global route
     - -
     - 6.5%
   * - Instances the kit update bans
     - -
     - 8,100 of 40,811 (19.85%), 8,099 of them INVx1
   * - Detailed route
     - not run
     - stopped after 9 iterations at 379 violations
