r31: version 2, held route with a mend round
============================================

Commit 1854df0 (the mend stage), run by ``make v2-route`` in release 1.1's
clone after the release had ended, on the release's repaired database
(``eco_5_repair.odb`` of commit 7524c74; the repair stage's inputs did not
change, so make ran the route stage alone).

What changed
------------

- The held route of the changed nets now ends after 20 iterations instead of
  64 (release 1.1's route reached its last marker at iteration 8 and kept
  one to iteration 64; r30's from iteration 7). Its wiring is joined into the
  database with any markers left and saved as ``eco_6_route.odb``.
- A mend round then reads the route's markers. At each, the ECO gates whose
  pins carry a net named by the marker move to the nearest free site within
  20 um, outside their own old span, where no pin or obstruction comes near a
  held wire, the ECO's landing rules hold, and every M2 landing of every
  signal pin is free (a place that keeps only the usual landings is taken
  where none such lies within reach). Fill under the new place is removed.
  The wires of the moved gates' nets and of the changed nets named at the
  markers are removed, the incremental global route gives their guides, and
  a scratch route of those nets alone runs with every other net held, the
  changed nets of the first route too. Up to three rounds run; a marker that
  names no changed net, more than ten markers, or a gate with no such site
  stops the stage.
- The final comparison takes each mend round's scratch DEF for the nets that
  it routed again. Run on r31's files without the mend round's DEF, it failed
  as it should: 700 routed nets carry the first route's wiring, 7 differ.

Result
------

==================================  ==========================================
Step                                Figure
==================================  ==========================================
Route of the 707 changed nets       1,205, 233, 188, 47, 25, 20, 20, then 1
                                    marker from iteration 8 on, with a rise to
                                    4 at iteration 15; 1,365 s, 21.8 GB peak
Marker left                         M2 short between ``_21112_`` and
                                    ``eco_v2_tapnet_30`` at (152.059, 46.548)
                                    um, at the inputs of ``eco_v2_47744``
                                    (OA222x2)
Mend round 1                        ``eco_v2_47744`` moved 14.634 um to
                                    (166.968, 46.575) um, every M2 landing of
                                    its pins free; its 7 nets routed again:
                                    75, 8, 12, 1, 1, 0 markers, 246 s, 10.2 GB
                                    peak
Held nets                           44,086 compared byte for byte in NETS, 0
                                    changed; 707 routed nets carry their
                                    scratch route's wiring exactly
Antennas                            0 net and 0 pin violations
Fill                                915 fillers placed
Timing on the update's extraction   setup -22.0 ps at SS (TNS -389.9 ps),
                                    +168.5 ps at FF; hold +13.5 ps at SS,
                                    +1.7 ps at FF
==================================  ==========================================

The route now converges: version 2 has a routed database without markers for
the first time. It misses setup at SS.

Worst path
----------

``report_checks`` at SS on the final database and its extraction (outside
make, a short session on the run's files), against the same endpoint on the
kit-update level's final database::

   point                                   kit update       version 2
   u_regs.state[0] CLK (launch)              300.0            306.7
   u_regs.state[0] QN, fanout, cap           4, 3.1 fF        5, 5.8 fF
   u_regs.state[0] QN delay                   77.0             91.8
   _47455_ INVx2 (fanout 35) delay           120.1            132.5
   u_regs.read_select[57] D arrival         1124.7           1162.3
   slack                                     +15.6            -22.0

Every cell on the path is a released one, and the nets after
``u_regs.state[0]`` are held (not rerouted). The loss of 37.6 ps comes from
a new ECO load on ``u_regs.state[0]``'s output (the STALL_CYCLES decode reads
the core state), from a launch clock 6.7 ps later on the register unit's
branch, which now also feeds the new leaves, and from the coupling of the
new wires beside held ones (``_47455_``'s load rose from 32.4 to 33.3 fF).
The repair on the global route's estimate had read +7.2 ps at SS, and the
ECO put a tap buffer only where a released driver kept less than 20 ps over
the setup margin or its new loads lay more than 10 um away. The next
endpoints are ``u_regs.read_select[*]`` and the new counter's
``u_regs.stall_cycles[23]``, ``[5]`` and ``[6]`` (-19.8 to -19.3 ps).

Layout
------

``runs/r31_v2_final.png`` is ``make v2-picture`` of this run's final
database, with the ECO's 482 cells marked.

What was not run
----------------

- No sign-off run of ``amrum_spf_v2``, since setup is missed; no project
  checks of version 2 on its final database; no hand-off views.
- No repair after the route: a scripted stage that swaps the Vt of the
  cells on the failing paths (twins keep outline, pins and wires) or taps
  the new load of ``u_regs.state[0]`` does not exist yet.
- The effect of the 14.6 um move on the moved gate's own paths was not
  separated from the rest; the gate is not on the worst paths.
