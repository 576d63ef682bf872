r09: global route without overflow
==================================

This run routes the r08 tree database globally with M6 derated by 5%
instead of the 25% of the other layers. The grid's M5 to M8 via stacks
already take about a third of M6, and over the fragment banks M6 is the
one horizontal layer that the capture outputs of the east lanes can use,
since the macros block M1 to M4.

The router's report::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1052274        189706           18.03%             0 /  0 /  0
   M4             1070204        173948           16.25%             0 /  0 /  0
   M6             1532310        193179           12.61%             0 /  0 /  0
   Total          7528136        914435           12.15%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:02:57

Timing at SS on global-route parasitics::

   Design area 33553 um^2 53% utilization.
   tns max -784.0
   wns max -53.5
   worst slack min -1.6
   u_regs.read_staging[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1130.59 1184.08  -53.49 (VIOLATED)
   u_regs.read_result[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1112.53 1156.36  -43.83 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 probe
     - r09
   * - M6 derate
     - 25%
     - 5%
   * - Overflow
     - 202 on M6 (three iterations)
     - 0
   * - Setup WNS / TNS at SS (ps)
     - 0.0 / 0.0 (placement parasitics)
     - -53.5 / -784.0 (global route)

The worst paths are the register file's word muxes, which gather the
staging and result words of every lane channel across the row into
``u_regs``. Register accesses are slow, and the read index is stable for
two cycles before the word is taken, so these paths can take a two-cycle
multicycle backed by an assertion, or a register stage in each lane's word
output. Detailed routing was not run in this session, so there is no DRC
count, GDS or sign-off run yet.
