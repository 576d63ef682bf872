r12: clock balance measured on legal positions
===============================================

The r11 tree came out at 386.7 ps insertion and 132.6 ps skew at SS, against
322.8 ps and 76.2 ps in r08 on a similar placement. One clock gate carried
it. The capture gate of ``u_verify[1]`` had been judged early by the
balancing step and got a delay cell, and its registers then arrived last::

   gate max 386.7 mean 360.2 min 350.3 n 128 clk 257.7 u_verify[1].u_engine.u_capture_gate <- clkdelay_27 (HB1xp67)
   gate max 334.5 mean 301.5 min 283.5 n 116 clk 195.6 u_verify[1].u_engine.u_compare_gate <- clkbuf_gates_26

The balancing step measured each gate from a latency taken before the gates
were moved, and it placed each delay cell on top of its gate. In the full
region beside the hit queue, legalization then moved ``clkdelay_27`` far
enough that it drove 9.4 fF at a 155 ps slew, and the gate's registers came
60 to 90 ps later than measured.

r12 reruns the tree from the r11 placement with three changes to
``flow/amrum_spf/clock.tcl``: every balancing round legalizes first, each
gate is measured at its own registers in every round, and a group that ends
late behind a delay cell loses that cell when it would not become early
again. Without the last condition the rounds oscillated (63 groups late
after the first).

.. list-table::
   :header-rows: 1

   * - Figure at SS, placement parasitics
     - r11
     - r12
   * - Insertion min / mean / max (ps)
     - 254.1 / 288.0 / 386.7
     - 242.4 / 283.9 / 334.6
   * - Skew (ps)
     - 132.6
     - 92.2
   * - Setup WNS / TNS after the tree's repair (ps)
     - -14.8 / -130.2
     - -7.1 / -17.7
   * - Setup WNS / TNS at global route after its repair (ps)
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - Hold at global route (ps)
     - +8.1
     - +8.0
   * - Overflow
     - 0
     - 0

Insertion is now inside 350 ps, but skew is still 12.2 ps over the 80 ps
limit at SS and 0.3 ps over at TT (80.3 ps); at FF it is 76.3 ps, with
insertion of 268.1 ps at TT and 234.7 ps at FF (``scripts/clock_report.tcl``
on the global-route database, placement parasitics). The late tail is the compare gate of ``u_verify[1]`` (283.5 to
334.6 ps over its 116 registers). The early tail is two free leaves below
``clkbuf_3_3_0_clk_core`` (``clknet_leaf_6`` and ``clknet_leaf_8``), which
carry the new word registers of lanes 0 to 3 and ``u_regs.channel_select``,
placed together beside ``u_regs``, at 242 to 244 ps. The balancing step left
them without a delay cell, although the same measurement on the saved
database reads them 46 ps early. Why it did is not known yet. r12
was run by calling the stage scripts on a copy of the r11 placement, and
was not routed in detail in this session.
