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

The third trial's router went from 10,186 markers after iteration 0 to 705
after iteration 1 (about 30 minutes each on eight threads, 29 GB), and was
still routing when this record was written; no ECO database has been
finished, extracted or signed off. Its figures go into the next record.

The stage is committed as ``make eco``; ``make finish`` still reads
``7_route.odb`` until an ECO run ends clean and passes sign-off.
