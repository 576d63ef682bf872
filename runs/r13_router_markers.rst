r13: two router iterations to find the Rect Only markers
========================================================

r11's router reports no places until it ends, so r13 routed the r12
global-route database (commit f0e398c) with the router stopped after two
iterations, to get its marker report. It ran the route stage script with
``-droute_end_iter 1`` on fourteen threads, outside make. The two
iterations took 48 minutes and left 4,490 markers::

   [INFO DRT-0199]   Number of violations = 22023.
   [INFO DRT-0199]   Number of violations = 4490.

   1341 Rect Only          (M5 939, M4 267, M2 60, M3 52, M6 23)
   1254 Lef58EolKeepOut
    665 Recheck
    619 Metal Spacing
    285 Lef58SpacingEndOfLine
    227 Short
     98 Lef58CutSpacingTable

Every Rect Only marker lies on a clock net that carries the double-width
rule: the fourteen upper tree nets of ``clk_core`` (``clknet_3_7_0_clk_core``
alone has 174) and the root of ``clk_reg``. M4 to M7 are rectangle-only in
ASAP7, and a 48 nm wire that ends on a via whose enclosure is 24 nm wide is
not a rectangle. The other kinds are the usual early-iteration markers,
which r11's later iterations cleared, leaving only Rect Only.

The run then stopped in the fill step, before writing its database::

   [ERROR DPL-0050] No fillers found for SLVTN.

The route stage offered fillers of the first threshold voltage only, while
the rows also hold SLVT cells. r11 would have stopped there too.

Two fixes follow. The clock rule keeps double spacing at single width, and
the fill step offers the fillers of every threshold voltage, which a
trial on the r12 database placed without an error (835,238 fillers).
Neither has been through a detailed route yet.
