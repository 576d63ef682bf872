r17: design-rule and hold ECO on r15's routed database (trial)
==============================================================

r17 runs the stage script ``flow/lib/eco.tcl`` on copies of r15's
``7_route.odb``, by hand, to repair what r15's sign-off found on the routed
database: 1,077 pins over the slew limit at SS and one hold miss at FF. The
stage reads extracted parasitics for each corner, runs ``repair_design``,
then hold and setup repair, places only the new and resized cells (every
other cell locked), removes the wires of the nets that changed and routes
them again, fills and writes ``7_eco.odb``. Three trials:

1. Extraction in the same session as the repair. The router's first
   iteration reached 783,663 markers at 30%: extraction drops the router's
   patches from the database it reads (as ``flow/lib/finish.tcl`` already
   notes). Extraction now runs in a session of its own
   (``flow/lib/extract.tcl``), and the stage reads its SPEF back per corner.
2. Only the changed cells' nets routed again::

      [INFO RSZ-0034] Found 359 slew violations.
      [INFO RSZ-0039] Resized 194 instances.
      [INFO RSZ-0038] Inserted 360 buffers in 359 nets.
      [INFO RSZ-0032] Inserted 2 hold buffers.
      [INFO RSZ-0098] No setup violations found
      eco: 556 new or resized cells
      eco: 917 nets routed again
      [ERROR DRT-1231] Pin u_verify\[0\].u_engine.staging_words\[3\].word\[3\]$_DFF_P_/SE does not have access point

   A new or wider cell took the access of a neighbour's pin on a net that
   the repair had not touched.
3. The nets of every cell within 1 um of a changed cell, in its row and the
   rows beside it, routed again as well (2,088 cells beside, 3,304 nets)::

      Number of violations = 10186.   (iteration 0)

   The router then went on through the whole die at about the pace of a
   full route's iterations.

A design-rule repair at global route instead
--------------------------------------------

The same ``repair_design`` ahead of the global-route timing repair, tried on
r15's ``5_cts.odb`` (``flow/lib/groute.tcl`` of commit c0a06f4, by hand)::

   [INFO RSZ-0034] Found 249 slew violations.
   [INFO RSZ-0039] Resized 126 instances.
   [INFO RSZ-0038] Inserted 375 buffers in 249 nets.
   final |     +0.2% |     126 |     375 |           249 |         0

but the stage's own report after legalization and the incremental reroute
still listed slews to 641 ps at SS and a hold slack of -10.4 ps (r15's stage:
+8.0 ps). The repair was taken back out of the stage (commit a4f4f54); why
the repaired nets read worse after legalization is not yet known.

Result
------

The third trial's router ended clean after seven iterations (10,186, 705,
438, 18, 4, 4, 0 markers; 1 h 27 min on eight threads, peak 29.6 GB)::

   eco detailed route: 0 violations

``flow/lib/finish.tcl`` then ran on its database by hand (extraction, GDS),
and ``signoff run --only slack,electrical,clocks,routing`` on the result
(commit 51ef2e5's configuration):

- slack: every functional item passes at SS, TT and FF, so r15's one hold
  miss (-1.0 ps at FF) is gone; the shift mode keeps only the reset-pin
  misses of the r15 record (setup -2.5 ns into ``u_reg_port``'s clk_reg
  synchronizer, hold to -21.1 ps into the synchronizers' first stages).
- electrical: 142 pins over the 320 ps slew limit at SS (r15: 1,077), worst
  474.5 ps; one at TT and FF (``u_verify[1]``'s capture gate SE pin, 338.7
  and 345.4 ps).

Project checks on the ECO's final database::

   clock_report: clk_core at SS: 14325 sinks, insertion min 243.1 mean 286.9 max 324.7 ps, skew 81.6 ps
   clock_report: FAIL clk_core skew 81.6 ps at SS exceeds 80 ps
   clock_report: clk_core at TT: 14325 sinks, insertion min 188.4 mean 225.4 max 263.0 ps, skew 74.6 ps
   clock_report: clk_core at FF: 14325 sinks, insertion min 160.6 mean 194.4 max 237.7 ps, skew 77.1 ps
   cell_report: 41265 standard cells
   cell_report: SL    2677 cells   6.5%
   cell_report: 7907 instances banned by the kit update (19.16%)

Design area with the macros 33,563 um2 (r15: 33,533). The ECO's database
has not had a whole sign-off run (DRC, LVS and the rest not run on it).

The stage is committed as ``make eco``; ``make finish`` still reads
``7_route.odb``, since the stage has ended clean only by hand and the 142
slew misses left show that one round does not finish the repair.
