r03: first clock tree and global route
======================================

The clock tree stage ran on the r02 placement with the tree of
``flow/amrum_spf/clock.tcl`` as committed in df82012: SLVT BUFx12f buffers,
the macro clock pins taken off before the tree and given a buffer of their
own after it, and repair of setup and hold at SS and FF. Global routing
then ran on the result.

.. image:: r03_cts.png
   :width: 100%

Clock figures from ``make clock-report`` on the tree database, with
placement parasitics::

   clock_report: clk_core at SS: 13898 sinks, insertion min 186.6 mean 325.8 max 375.3 ps, skew 188.7 ps
   clock_report:   u_lane[2].u_ram.g_macro.u_macro/clk      224.7 ps (-101.1 against the mean)
   clock_report:   u_verify[0].u_ram.u_macro/clk            211.3 ps (-114.6 against the mean)
   clock_report: FAIL clk_core insertion 375.3 ps at SS exceeds 350 ps
   clock_report: FAIL clk_core skew 188.7 ps at SS exceeds 80 ps
   clock_report: clk_core at TT: 13898 sinks, insertion min 142.0 mean 247.2 max 285.7 ps, skew 143.6 ps
   clock_report: clk_core at FF: 13898 sinks, insertion min 118.9 mean 206.1 max 238.8 ps, skew 119.9 ps
   clock_report: clk_reg at SS: 81 sinks, insertion min 70.7 mean 71.3 max 71.8 ps, skew 1.1 ps

Timing at SS after the tree's repair::

   Design area 34353 um^2 55% utilization.
   tns max -130.7
   wns max -26.7
   worst slack min -66.8
   u_window_and.carry[6][30]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L) 1118.78 1145.48  -26.70 (VIOLATED)
   u_hit_queue.u_output_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)  948.31  962.32  -14.01 (VIOLATED)

Global routing then ran its congestion iterations for more than
20 minutes without reaching zero overflow and was stopped. A separate
probe with three iterations and congestion allowed reported::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             1164417        137188           11.78%             2 /  0 / 65
   Total          7133115        956797           13.41%             6 /  1 / 76
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_core

Diagnosis
---------

The tree places free registers and the macros about six cells deep and
gated registers nine to eleven deep (the clock gate and a subtree of three
or four levels), so the skew is about 190 ps at SS and the macros are
clocked 45 to 115 ps early. The scan chains were stitched by location
before the tree, so consecutive chain flops often hang on different gated
branches. Hold repair therefore added 8,624 hold buffers (17% of the cells)
and still left -67 ps, most of it on scan SI pins. Each 12 um table channel
then held about 3,150 cells and 13,500 pins beside about 1,040 macro pins,
and that is where global routing could not clear its overflow. The hit
port clock gate missed its gating check because its enable followed
``hit_ready``, which arrives late, while the gate's own clock comes ahead
of the flops'.

Fix
---

Commit df82012 widens the table channels from 12 to 16 um and drops row
pieces too narrow for a tap, and loads the hit_data output register by
enable instead of a clock gate. The tree is to balance gated and free
branches and hang the macro clock pins near the mean arrival, and the
chains are to be stitched after the tree in clock-leaf order, so that hold
repair needs far fewer buffers.

Not reached in this run: detailed routing, DRC, GDS and every sign-off
check that needs the routed database.
