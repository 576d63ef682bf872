r29: one delay pattern for a unit's new leaves
==============================================

r29 ran the version-2 ECO of r28 with one change: every new leaf of a unit
copies the delay chain of the released leaf nearest the centre of all the
unit's new flops. In r28, each leaf copied the chain of the released leaf
nearest its own centre. The change was committed in 344657b, together with
r30's two changes, which r29 did not have. The run went through ``make v2-route`` up to the
repair, and was stopped at the start of the route. Between its placement and
its repair session, the landing check in ``flow/lib/eco_v2_shapes.tcl``
was edited for r30, so it is not known which version the repair session
read. Its placement after the repair is therefore not judged here, only its
clock and timing.

- Both of the counter's new leaves now hang behind HB4 and HB1 cells, copied
  from ``clkbuf_leaf_80_clk_core``. In r28 one hung behind HB4 and HB1, the
  other behind HB4 and HB2. The leaves were 11.6 and 15.5 um wide, and the
  stall flop's leaf was 0 um.
- Clock on the kit update's RC: as r28 (insertion 336.1 ps and skew 68.4 ps
  at SS).
- Before repair: setup -446.5 ps at SS (r28: -459.5 ps). After repair:
  setup **-7.6 ps** at SS (r28: -7.9 ps), hold +13.5 ps at SS and +5.1 ps at
  FF.
- 481 added, 87 removed and 0 resized (1.33%); 706 nets to route.

The worst path is still inside the counter, from ``u_regs.stall_cycles[1]``
(clock delay 306.9 ps) to ``u_regs.stall_cycles[0]`` (259.0 ps, with 25.7 ps
of clock reconvergence pessimism). It crosses the same eight OR5 gates, all
SLVT, with 88.2 ps of clock-to-output at the launch flop.

Decided
-------

- A common delay pattern does not close the counter: the leaves still
  arrive 22 ps apart, from their own branch wires and loads, and the data
  path takes 848 ps of the 909 ps period. The flops' own delays are what is
  left to gain.
- r30 keeps the pattern and swaps the new registers of failing setup paths
  to faster twins after the repair. A twin has the same outline, pins and
  wiring.
