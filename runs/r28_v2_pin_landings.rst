r28: M2 landings at the new gates' pins, new flops on clean sites
================================================================

r28 ran the version-2 ECO with two placement changes (commit 601946b), on
the start that r26 rebuilt, from the same reference netlist:

- Every signal pin of an ECO gate (the ``eco_v2_`` prefix) must keep at
  least two free M2 landings and at least half of its own
  (``pin_landings`` and ``landings_needed`` in
  ``flow/lib/eco_v2_shapes.tcl``). A landing is an M2 track across the M1
  pin with room for the kit's minimum M2 patch (0.037 um) and the
  end-to-end spacing (0.031 um) to any held M2 on that track. On r27's
  repaired database, 16 of the 19 new pins at which its route left
  markers had fewer, against 89 of its other 1,580 new pins.
- A cell that meets a held wire or lacks landings moves to the nearest
  free site within 20 um that passes both (``move_to_clean_spot``), and
  the new flops take such sites in the cone step, before the chains and
  leaves are built around them (``place_flops_clear``).

It ran in the default build folder. Steps 1 to 7 ran under ``make
v2-route``. The first repair session then stopped with RSZ-3006 at a
released net whose loads include held buffers, and the script did not read
the net's name from the error. It was fixed to read the log (the same
commit), and step 8 ran again outside make from the placed database, with the
environment that make gives it. The repair stage's content stamp was then
written by ``make build/amrum_spf_v2/stamps/repair.hash``, and the
stage's outputs were touched, so that ``make v2-route`` went on to the
route alone. make had deleted the chain listing when the stage failed, so
it was traced again from the scan step's database (``trace_chains`` and
``write_chains``, as the ECO writes it). The repair ran from a script that
differs from commit 601946b in one comment line. The route was stopped
after 37 iterations, because from the ninth on it had stayed between 3 and
10 markers.

Attempts before the run
-----------------------

Three attempts in the same folder stopped at the placement and were not
routed:

- The landing rule on the new flops too: the input stage's new stall flop
  moved in twelve rounds, one blockage at a time, 12 um from its home, and
  still met held wires. The ECO stopped.
- The flops exempt from the landing rule: the same stall flop still
  wandered, against held M1 and M2 this time. The run was stopped.
- The nearest clean site for every failing cell at the placement: one
  round was enough, but the flops moved up to 15.7 um, and the counter's two
  leaves grew to 28.1 and 29.5 um, past the 24 um that the leaves keep.
  The run was stopped. A leaf wider than 24 um once placed now stops the ECO.

The ECO to the global route
---------------------------

- 35 new flops on clean sites in the cone step, the farthest 13.44 um from
  its home.
- New leaves of 17, 17 and 1 flops, 11.6, 15.5 and 0 um wide.
- At the placement, 326 gates were padded. 67 cells lacked landings and
  moved to the nearest clean site in one round, the farthest by 10.58 um.
  After the placement, each of the 1,373 signal pins of the 334 ECO cells
  had at least two free landings (after the repair, each of 1,605 pins of
  449 ECO cells).
- Clock after the new leaves, on the kit update's RC: insertion
  336.1 / 254.5 / 214.9 ps, skew 68.4 / 39.0 / 28.6 ps at SS / TT / FF,
  clock-pin slew 47.0 ps at TT.
- Before repair: 144 slew misses, 1 capacitance miss, setup -459.5 ps at
  SS, hold +13.5 ps at SS and +3.0 ps at FF.
- The repair design step stopped twice at ``net1922``, whose new loads then
  got tap buffers. The repair added 62 cells. After it, 24 cells that lacked
  landings moved, the farthest by 10.64 um.
- After the repair: no misses; setup **-7.9 ps** at SS and +168.0 ps at FF;
  hold +13.5 ps at SS and +5.1 ps at FF.
- 484 added, 87 removed and 0 resized of 42,567 (1.34%, target under 2%);
  0 banned; 709 nets to route.

The setup miss is inside the new counter, from ``u_regs.stall_cycles[0]``
to ``u_regs.stall_cycles[24]``: the saturation chain of eight OR5 gates,
all SLVT::

   316.2   clock network delay (launch, leaf eco_v2_clkbuf_1: HB2 and HB4 delay cells)
   261.7   clock network delay (capture, leaf eco_v2_clkbuf_0: HB1 and HB4 delay cells)
    25.7   clock reconvergence pessimism
    -7.9   slack (VIOLATED)

Each new leaf had copied the delay chain of the released leaf nearest its
own centre. The counter's two leaves so copied different chains and
arrived 29 ps apart. In r27 the counter's worst path had 303.4 ps of clock
delay at launch and 266.2 ps at capture, and met by 7.2 ps.

Route
-----

The access session found an access point on every one of 5,676 pins.
Markers after each iteration::

   r28: 1265, 296, 256, 56, 25, 13, 12, 12, 3, 3, 3, 3, 3, 3, 7, 7, 3, ... (3 to 10 up to the 37th)
   r27: 1323, 368, 283, 98, 74, 62, 59, 59, 44, 44, 44, 39, 39

The reports written at iterations 8 to 40 each hold the same three M2
shorts:

- Two released nets that gained a new load (``_21112_`` and ``_21347_``,
  or ``_21347_`` and ``eco_v2_tapnet_26``) on neighbouring input pins of
  ``eco_v2_47744`` (OA222x2). Its six input pins each kept exactly two free
  landings.
- ``eco_v2_49310/Y`` (OR5x2) against the held ``net1751`` on the first
  track of the cell's row. Four of the pin's six landings were free.
- ``eco_v2_47720/Y`` (OA211x2) against the held ``clknet_leaf_74_clk_core``
  on the first track of the cell's row. Four of six were free.

Iterations took about a minute each after the eighth, with up to 17 GB of
memory. No layout picture was drawn, because the level has no final
database.

Decided
-------

- The landing rule and the clean sites took the held route from 39
  markers (r27) to 3, and the faults against held wires from 31 to 2. The
  item stays in ``signoff/pending`` with the new best figure, after five
  attempts.
- The counting rule does not explain the two output pins, which had four
  free landings each. A stricter rule (every landing free on an output, and
  three on an input) would have moved 284 of the roughly 450 ECO cells on
  r28's database. It was not tried.
- The counter's new leaves take one delay pattern per unit, that of the
  released leaf nearest the centre of the unit's new flops, so that they
  arrive together (run r29).
