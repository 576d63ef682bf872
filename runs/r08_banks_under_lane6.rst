r08: fragment banks under lane 6
================================

This run moves the fragment bank pair west so that it ends under the east
edge of lane 6, clear of the channel of lanes 6 and 7, and otherwise runs
the flow of r07 from synthesis.

.. image:: r08_cts.png
   :width: 100%

Placement at SS::

   Design area 32951 um^2 52% utilization.
   tns max -6.3
   wns max -6.1

After the clock tree and its repair::

   Design area 33553 um^2 53% utilization.
   tns max 0.0
   wns max 0.0
   worst slack min 1.8
   clock_report: clk_core at SS: 13898 sinks, insertion min 246.7 mean 284.7 max 322.8 ps, skew 76.2 ps
   clock_report: PASS at SS
   clock_report: clk_core at FF: 13898 sinks, insertion min 166.7 mean 184.5 max 217.1 ps, skew 50.5 ps
   clock_report: PASS at FF

The hit queue now sits between the bank pair and the hit pins, and the
hit port paths that missed by 63.7 ps in r07 meet. Setup and hold both
meet with placement parasitics.

A global routing probe with three iterations and congestion allowed
reported::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             1070204        192673           18.00%             1 /  0 / 10
   M6             1164436        169314           14.54%             4 /  0 / 202

Of the overflow in the probe's report, 35 of 59 lie at x 250 to 275 um and
y 75 to 100 um, again over the banks, on ``lane_rows`` (the capture outputs
of lanes 5 to 7 heading west), ``ram_rd`` and ``lane_result_word``.

Diagnosis
---------

Moving the banks moved the hot spot with them. Wherever the banks stand
under the row, the capture outputs of the lanes east of the window network
must pass above them through the 9 um between the banks and the row, where
only M2 and M4 are free of the macros, or cross them on M6, whose tracks
the grid's M5 to M8 via stacks thin out, under a global routing derate of
25%. The full global route was not run in this session.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - Setup WNS / TNS at SS after the tree (ps)
     - -63.7 / -1,187.2
     - 0.0 / 0.0
   * - Worst hold after the tree (ps)
     - -2.0
     - 1.8
   * - Skew / insertion at SS (ps)
     - 77.5 / 324.3
     - 76.2 / 322.8
   * - Hold buffers
     - 1,363
     - 1,555
   * - Standard cells after the tree
     - 42,140
     - 42,188
   * - SLVT share after the tree
     - 6.8%
     - 6.4%
   * - Instances banned by the kit update
     - 7,500 (17.8%)
     - 7,567 (17.9%)
   * - M6 overflow in the probe
     - 317
     - 202

Next
----

Open the gap between the banks and the row, or lower the derate on M6
over the banks, and run the full global route to zero overflow before
detailed routing.
