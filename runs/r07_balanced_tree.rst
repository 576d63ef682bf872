r07: balanced tree and chains stitched by clock leaf
====================================================

The tree of this run (``flow/amrum_spf/clock.tcl`` and
``flow/lib/scan_restitch.tcl``) starts from the r05 placement. The clock
gates are resized to ICGx2 SLVT before the tree is built. After the tree,
the gates of each leaf move onto a buffer of their own, hung at the level
from which their subtree still meets the target, and early gates, free
leaves and macro buffers are padded with delay cells until they arrive
within 10 ps of it. The scan chains are then stitched again with the
flops grouped by clock leaf, before hold repair. Only the upper tree nets
keep the double-width rule.

.. image:: r07_cts.png
   :width: 100%

Clock figures from ``scripts/clock_report.tcl`` on the tree database, with
placement parasitics::

   clock_report: clk_core at SS: 13898 sinks, insertion min 246.7 mean 293.4 max 324.3 ps, skew 77.5 ps
   clock_report: PASS at SS
   clock_report: clk_core at TT: 13898 sinks, insertion min 192.6 mean 224.8 max 249.6 ps, skew 57.0 ps
   clock_report: PASS at TT
   clock_report: clk_core at FF: 13898 sinks, insertion min 160.9 mean 189.6 max 213.4 ps, skew 52.5 ps
   clock_report: PASS at FF

Timing at SS after the tree's repair::

   Design area 33564 um^2 53% utilization.
   tns max -1187.2
   wns max -63.7
   worst slack min -2.0
   u_hit_queue.hit_data[39]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1097.84 1161.59  -63.75 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - r03 (12 um)
     - r06 (17 um, old tree)
     - r07 (17 um, new tree)
   * - Insertion max at SS (ps)
     - 375.3
     - \-
     - 324.3
   * - Skew at SS (ps)
     - 188.7
     - \-
     - 77.5
   * - Setup WNS / TNS at SS (ps)
     - -26.7 / -130.7
     - -163.7 / -8,603.7
     - -63.7 / -1,187.2
   * - Worst hold (ps)
     - -66.8
     - -86.2
     - -2.0
   * - Hold buffers
     - 8,624
     - 8,604
     - 1,363
   * - Standard cells
     - 49,311
     - \-
     - 42,140
   * - SLVT share
     - 4.8%
     - \-
     - 6.8%

The skew at SS leaves 2.5 ps against the limit, and it is measured with
placement parasitics only. All 45 failing setup endpoints are the hit
port's output registers: ``hit_ready`` arrives 480 ps after the mean clock
arrival and then fans out to 64 load enables.

Global route
------------

A probe with three iterations and congestion allowed reported::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             1069957        206075           19.26%             3 /  0 / 28
   M6             1164155        164839           14.16%             6 /  0 / 317

Nearly all of the overflow lies at x 275 to 300 um and y 75 to 100 um, on
the capture outputs of lanes 6 and 7 (``lane_rows``), their macro read
data and the hit queue's clock nets. Fragment bank 0 stands right below
the channel of lanes 6 and 7, about 9 um under the row. The 512 capture
outputs of that channel therefore leave through the 9 um gap, where M2 and
M4 are all that the macros do not block, or over the bank on M6, whose
tracks the grid's M5 to M8 via stacks already thin out. The full global
route of this run was still in its congestion iterations when the session
ended.

Next
----

Move the fragment banks off the line of the lane 6 and 7 channel, or
open the gap between the banks and the row, and route again. The hit port
path needs its output registers and the ``hit_ready`` buffer tree beside
the east pins.
