r10: a register stage in each channel's read word
==================================================

r09 left the register file's word muxes 53.5 ps short at global route,
because the read index went out to each lane channel, selected a word and
came back across the die to ``u_regs`` in one cycle. r10 registers the
selected word beside each lane and bank, so that the select and the wire
back each get a cycle, with no timing exception and no extra access cycle.
The same RTL change synchronizes the assertion of every reset and holds
ROW_RESULT only until ENABLE is set (design review R12 and R13).

r10 ran from synthesis to global route on that RTL with the word index
still binary. That state was never committed, because the run showed the
next fault at once: the three index bits of lane 0 each select among 512
staging and row bits, and repair buffered the net as one chain of nine
``BUFx16f`` cells along the channel::

   u_regs.channel_index[0][2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)    374.4
   load_slew1158/Y (BUFx16f_ASAP7_75t_R)                            446.1
   ...
   load_slew1149/Y (BUFx16f_ASAP7_75t_R)                            966.8
   u_lane[0].u_ctrl.staging_word[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1168.0
   -86.4   slack (VIOLATED)

The violating endpoints at global route, grouped by start and end::

   21    -86.4 u_regs.channel_index -> u_lane
   21    -21.1 u_extractor.groups_left -> u_extractor.groups_left
    2    -19.2 u_window_and.partial_sop -> u_window_and.cand_window_any
    1     -5.7 u_extractor.groups_left -> u_extractor.u_cand_gate.u_cell/ENA
    1     -4.2 u_verify -> u_hit_queue.reserved_if_ready

The fix that followed makes the select one-hot (``read_select``, 8 bits a
channel), so each bit drives only the 32 or 64 word bits of its channel,
and adds setup and hold repair on global-route parasitics to the global
route stage for the remaining short paths, which show only with routed
wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - Cells at synthesis
     - about 41,800
     - 42,556
   * - Setup WNS / TNS at SS after the tree (ps)
     - 0.0 / 0.0
     - -7.7 / -39.7
   * - Setup WNS / TNS at SS at global route (ps)
     - -53.5 / -784.0
     - -86.4 / -1,474.3
   * - Hold at global route (ps)
     - -1.6
     - -9.4
   * - Overflow
     - 0
     - 0
   * - Cell area (um2)
     - 8,400
     - 8,562

.. image:: r10_groute.png

Detailed routing was not run on r10.
