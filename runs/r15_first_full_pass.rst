r15: first full pass to GDS and a whole sign-off run
====================================================

r15 is ``make finish`` at commit b0a07d2 in an empty build folder: synthesis
to GDS with no stage run by hand, on eight router threads and four threads
elsewhere. It is the first run of this design through detailed routing,
fill, extraction and GDS. ``signoff run signoff/amrum_spf.toml -j 6
--record`` then ran every check on its final database and GDS, in both
modes and at SS, TT and FF.

.. image:: r15_final.png

The picture is the final database (cells and fill, no nets): the table row
along the north edge in lane order with the capture and staging registers in
the channels between facing macros, the fragment banks in the south-east
corner, and the logic band below the row.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - Synthesis
     - 10:37
     - 40,476 cells (sign-off's count)
   * - Floorplan, grid, placement
     - 10:45
     -
   * - Clock tree
     - 10:51
     - setup WNS 0.0 ps, hold +9.9 ps after its repair, placement parasitics
   * - Global route
     - 10:57
     - WNS 0.0 ps, TNS 0.0 ps, hold +8.0 ps, overflow 0, 40,903 cells, 33,533 um2 with the macros
   * - Detailed route
     - 12:57
     - 0 violations after 8 iterations, 1 h 52 min, peak 27.3 GB
   * - Finish (extraction, GDS)
     - 13:00
     -

The router's own lines (``logs/7_route.log``)::

   Number of violations = 20721.   (iteration 0)
   Number of violations = 3038.    (1)
   Number of violations = 2424.    (2)
   ...105, 18, 1, 1, 0 in iterations 3 to 7
   detailed route: 0 violations
   Total wire length = 536036 um.  M2 92230, M3 160500, M4 120447, M5 50642, M6 108139, M7 4075; M8 and M9 0
   Total number of vias = 530670.

The single-width clock rule (commit 160ad48) removed the Rect Only markers
that held r11 at 379: the marker count fell by 100 times in three
iterations.

Project checks on the final database
------------------------------------

Each ran on r15's ``final.odb`` (with ``final.spef`` where it times).

::

   clock_report: clk_core at SS: 14325 sinks, insertion min 242.5 mean 286.4 max 324.5 ps, skew 81.9 ps
   clock_report: FAIL clk_core skew 81.9 ps at SS exceeds 80 ps
   clock_report: clk_core at TT: 14325 sinks, insertion min 188.1 mean 224.8 max 262.7 ps, skew 74.6 ps
   clock_report: clk_core at FF: 14325 sinks, insertion min 160.3 mean 193.8 max 236.0 ps, skew 75.6 ps
   clock_report: clk_reg at SS: 81 sinks, insertion min 68.3 mean 69.6 max 71.1 ps, skew 2.8 ps

   cell_report: 40903 standard cells
   cell_report: L    15651 cells  38.3%
   cell_report: R    22632 cells  55.3%
   cell_report: SL    2620 cells   6.4%
   cell_report: 8101 instances banned by the kit update (19.81%)
   cell_report:    INVx1_ASAP7_75t_R          7905
   cell_report:    INVx1_ASAP7_75t_SL          195
   cell_report:    INVx1_ASAP7_75t_L             1

   PASS utilization: 53.3% (cells 8380 um2, macros 25153 um2, core 62944 um2), band 47 to 57%
   PASS outline: die 359.154 x 181.710 um, 1.977:1, long side horizontal
   PASS pin_sides: in_* west, hit_* east, reg_*, scan_*, clk_*, rst_* south
   PASS routing_layers: signals on M1 M7, supplies alone on M8 and M9
   PASS scan_chains: 8 chains, lengths 2044 2044 2044 2044 2044 2044 2045 79, 14388 scan flops

   scan_shift_sim: all 8 chains shift with the listed length and inversion
   reset_sim: hit_data unknown in 387 cycles and reg_rdata in 20, both with their valid low
   shift_macro_fanout: 2304 start pins ... scan flop D 2304 ... PASS

On routed wires the tree is faster than the placement estimate gave (369.3
ps at SS for the same tree), so insertion meets 350 ps at every corner;
skew misses 80 ps at SS by 1.9 ps. The routing-layer item of the floorplan
check had never met a routed database and stopped on a call that does not
exist; it was rewritten (commit fd2c013) and seen to fail on a copy with a
signal wire planted on M8.

Sign-off
--------

``SIGNOFF FAIL``. Passed: lock, size, design, bench, coverage, mutants,
exceptions, constrained, sdc. Sixteen checks failed only on their
``signoff/pending`` rows, which had waited for a routed database and now
have nothing under them: structure, antenna, crossings, equiv, placement,
lvs, grid, power, parasitics, corners, ir, macros, gatesim, routing, goals
and record. What failed on the design:

- slack: functional mode, hold at FF -1.0 ps at one endpoint (a scan input
  from lane 7 to lane 6). Setup met at every corner (+10.7 ps at SS, from
  ``hit_ready`` to the hit queue; +124.7 ps at TT, +182.5 ps at FF) and hold
  at SS and TT (+3.3 and +3.6 ps). The scan shift
  mode missed setup by 2.5 ns (``rst_core_n`` into ``u_reg_port``'s clk_reg
  synchronizer, timed against a 3 ns input budget) and hold at 2,302
  endpoints at FF, 2,297 of them the macros' ``wd_in`` pins (worst -63.7
  ps), which the functional mode covers by its two-cycle exception.
- electrical: 1,077 pins over the 320 ps slew limit at SS, 48 at TT and 3
  at FF (worst 598.6 ps). No stage after placement repaired the design
  rules; global route already had them.
- clocks: one clock pin at 61.3 ps slew at TT (limit 60 ps),
  ``u_window_and.high_next_q[60]``. Port skew met in both modes.
- drc: 544 markers of M6.W.2 (maximum vertical width of M6, 640 nm) and 66
  of V7.M7.EN.1 (V7 enclosure by M7), in 137 of the die's 684 windows; both
  repeat on a 5.4 um pitch, the pitch of the power grid's via stacks.
- rtl: 42 registers of ``u_cand_queue``'s count arrays (``chunk_count``,
  ``window_count``, ``half_count``) have a next state that differs from the
  RTL or no partner, and 106 more are undecided (``u_hit_queue`` value bits
  32 to 35 and ``window_count[0]``). The bench passes on the same netlist
  (gatesim) and the netlist equals the synthesis netlist (equiv); the cause
  has not been found.

Figures recorded by ``--record`` (``runs/signoff.csv`` of that run): power
120.45 mW at TT on the workload, IR drop 1.28% VDD and 1.09% VSS, cell area
8,211.3 um2, die 65,262 um2, core 62,944 um2, wire length 536,036 um,
``scan_gbps`` 70.407, ``bench_scan_bytes_per_cycle`` 8. Mutants: 29 of 30
caught in all, 18 of 20 in control (survivors as before).

Next
----

The shift-mode constraints, a design-rule repair at global route, and a
routed-database ECO stage follow in later commits (r18). The power grid's
via stacks and the ``rtl`` register mismatch are open.
