r14: the upper clock nets at single width
=========================================

r14 checks the clock rule of commit 160ad48 before a full route. It takes the
r12 global-route database, moves the fifteen nets of the double-width rule
(the fourteen upper nets of ``clk_core`` and the root of ``clk_reg``) to a
rule of double spacing at single width, and runs the router's first
iteration on seven threads, outside make.

The first iteration's markers, against r13's on the same database with the
double-width rule::

   r13  [INFO DRT-0199]   Number of violations = 22023.
        Rect Only            0     45      0     54      0    255      0    989      0     84      0      4
   r14  [INFO DRT-0199]   Number of violations = 20266.
        (no Rect Only row)

.. list-table::
   :header-rows: 1

   * - Markers after the first router iteration
     - r13 (double width)
     - r14 (single width)
   * - All
     - 22,023
     - 20,266
   * - Rect Only
     - 1,431
     - 0
   * - Short
     - 3,264
     - 3,212

No Rect Only marker is left, so the markers that r11's router could not
clear are gone at their cause. The other kinds are those that r11's later
iterations cleared. The run was stopped after its first iteration (43
minutes), so it gives no routed database either.
