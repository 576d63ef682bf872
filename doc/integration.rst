Amrum-SPF integration
=====================

Amrum-SPF is delivered as a hard block of 361.800 x 180.900 um in ASAP7. The
chip carries sixteen copies of it, one for each signature prefilter engine.
You place each copy as a macro, clock it with ``clk_core`` and ``clk_reg``,
feed its supplies from the chip's bump array on its M9 straps, and time it
with its Liberty models. What the block does at its ports and registers is
given in the Amrum-SPF interface document. How it is built is given in the
Amrum-SPF specification.

The figures in this document come from run r21 (``make signoff`` at commit
8683181, with the stages built from an empty folder at 6077226) and from
``make handoff`` on its two databases, unless a paragraph names another
source. Release 1.0 (``make signoff RELEASE=1`` at commit 70fd01e, from an
empty build folder) rebuilt both levels and measured the same figures, and
``make handoff`` on its databases printed the same insertion delays for every
model. Release 1.1 (``make signoff RELEASE=1`` at commit 7524c74, beside the
locked limits) signed off both levels again with the same figures; its run
did not write the views. All of these are of the RTL before commit 1e04bb6.
The RTL of commit 71e9193 gates ``in_ready`` and ``hit_valid`` with the core
reset synchronizer itself (Amrum-SPF specification, Resets and modes) and
changes no port. Run r37 built all three levels from it by make, in one
chain from an empty build folder, and signed each off (SIGNOFF PASS
``amrum_spf``, ``amrum_spf_eco`` and ``amrum_spf_v2``); the kit-update level
differs from the first by three threshold-voltage swaps, one of them the
clock leaf buffer of nine ``hit_data`` registers. Runs r35 and r36 had
signed off the first two levels on an earlier build of the same inputs,
whose route differed. The timing views of that RTL have not been written
yet. Run r33 built the first level
from the intermediate RTL of commit 1e04bb6, and where a figure here comes
from r33 it says so. The block is delivered at two levels: ``amrum_spf``, the first
closure on the installed kit, and ``amrum_spf_eco``, the same layout re-closed
by ECO on the updated kit. In r21 the kit-update ECO changed no instance, so
both levels had one netlist, one layout and one set of pins. In r37 it
changed three cells to other threshold voltages (one of them a clock leaf
buffer), which keep their outline, pins and wires: the levels share
placement, wiring and pins, their netlists differ in those three masters,
and their timing views also differ by the update's extraction.

Version 2 of the block (``amrum_spf_v2``) is a functional ECO on the layout
of ``amrum_spf_eco``. Its outline, pins, pin order and ports are those of
the released levels, so a chip floorplan and its routing to the block stay
as they are. What differs at the ports is the register map: ID reads
0x5350_0220, and word 0x09 holds STALL_CYCLES (Amrum-SPF interface document,
section Register port). A driver can tell the versions apart by the version
field of ID. Version 2 was routed and signed off in run r32 (SIGNOFF PASS,
setup +3.2 ps at SS on the kit update's extraction) on the RTL before commit
1e04bb6, and on the present RTL in run r37 (SIGNOFF PASS, setup +3.3 ps
at SS and hold +1.8 ps at FF on the kit update's extraction), neither in a
release run; ``make handoff-v2`` writes its views into
``build/amrum_spf_v2/handoff/`` under the same file names.


Views
-----

``make handoff`` writes the views of ``amrum_spf`` into ``handoff/`` in its
build folder, and those of ``amrum_spf_eco`` into ``handoff/`` in the ECO's
build folder (``build/amrum_spf_eco/handoff/``), under the same file names.
Take the views of the level that matches the kit of the chip.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``amrum_spf.gds``
     - Layout of the routed block, with the standard cells merged in. The
       fakeram macros are empty cells, since the kit ships no layout for
       them.
   * - ``amrum_spf.lef``
     - Abstract. Signal pins on the die edges, supply pins on M9, and an
       obstruction of the whole block on M1 to M9.
   * - ``amrum_spf.SS.lib``, ``amrum_spf.TT.lib``, ``amrum_spf.FF.lib``
     - Timing models, one for each corner, with the clock insertion delay
   * - ``amrum_spf.v``
     - Gate-level netlist without fill and tap cells and without supply
       ports
   * - ``amrum_spf.SS.spef``, ``amrum_spf.TT.spef``, ``amrum_spf.FF.spef``
     - Parasitics for flat timing. The kit's extraction rules describe one
       interconnect corner, so the three files hold the same extraction.
   * - ``amrum_spf.func.sdc``, ``amrum_spf.scan_shift.sdc``
     - Constraints of the two modes, written from those that the block is
       signed off with

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
Each Liberty model is written in an OpenROAD session that has only its own
corner loaded, so that no corner's delays mix into another's. The models are
written from the functional constraints without ``set_driving_cell``, because
``write_timing_model`` adds a driving cell's delay on the clock port to every
arc. The driving cell and the port loads are then the chip's to set. Each
model lists ``VDD`` and ``VSS`` as input pins without arcs, because
``write_timing_model`` writes no power pins. Leave them unconnected in a
netlist that has no supply ports, as ``amrum_spf.v`` has none.

The SDC files are written by OpenROAD from the block's own constraints. Each
names one register clock pin as ``-reference_pin`` of the port delays, the
register whose clock arrival lies nearest the mean of all registers, so the
files need no script of the sign-off tool.


Outline and pins
----------------

The die is 361.800 x 180.900 um (65,450 um2), with the origin at its
lower-left corner, in orientation R0. Pins on the west and east edges are on
M4, and pins on the south edge on M5. The table gives their positions along
the edge in the r21 database. The floorplan script keeps each interface on
its side, and the stream, hit and register buses in bus order, but the exact
positions can move between runs.

.. list-table::
   :header-rows: 1
   :widths: 36 12 10 42

   * - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``in_be``, ``in_ctx``, ``in_data``, ``in_eop``, ``in_ready``,
       ``in_sop``, ``in_valid``
     - west
     - M4
     - y 86.556 to 94.908
   * - ``hit_data``, ``hit_ready``, ``hit_valid``
     - east
     - M4
     - y 85.308 to 91.548
   * - ``reg_ack``, ``reg_addr``, ``reg_rdata``, ``reg_req``, ``reg_wdata``,
       ``reg_we``
     - south
     - M5
     - x 150.492 to 157.596
   * - ``clk_reg``
     - south
     - M5
     - x 161.436
   * - ``rst_reg_n``
     - south
     - M5
     - x 163.452
   * - ``clk_core``
     - south
     - M5
     - x 180.924
   * - ``rst_core_n``
     - south
     - M5
     - x 182.892
   * - ``scan_en``, ``scan_in``, ``scan_mode``, ``scan_out``
     - south
     - M5
     - x 186.972 to 188.604
   * - ``VDD``, ``VSS``
     - top
     - M9
     - 36 straps each, 1.6 um wide, over the full core height
       (y 2.151 to 178.749)

The block routes signals on M1 to M7, and its grid fills M8 and M9, so you
cannot route over it. The abstract obstructs every layer from y = 0 to
178.763 um over the full width. The 2.137 um strip along the north edge holds
no shape of the block and is left open. The M8 straps of the grid are
covered by the obstruction and are not pins, because the grid names M9 as its
pin layer.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Period in ``func``
     - Period in ``scan_shift``
     - Relation
   * - ``clk_core``
     - 0.909 ns (1.1 GHz)
     - 10 ns
     - asynchronous to ``clk_reg``
   * - ``clk_reg``
     - 5.0 ns (200 MHz)
     - 10 ns
     - asynchronous to ``clk_core``

The specification limits the ``clk_core`` insertion delay to 350 ps and its
skew to 80 ps, SRAM clock pins included, and the chip balances the
neighbouring blocks to that insertion. Each Liberty model publishes the
insertion delay of both clocks as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on the clock pin, after a rising edge at the pin.
Both are register clock pins, taken from two analyses:
``min_clock_tree_path`` is the earliest arrival at any register in the early
(minimum) analysis, and ``max_clock_tree_path`` the latest arrival at any
register in the late (maximum) analysis. The arcs carry no timing derate, and
they start at the pin with an ideal edge. Their difference is therefore not
the skew: the early analysis gives even one register an earlier arrival than
the late one does (in r33, below, 242.1 ps against 258.1 ps without derate at
``u_stream_in.lane_read[0]``). The skew that
the specification limits is the spread of the late arrivals at the registers
and SRAM clock pins within one analysis, which the clock report measures. On
the first level's final database of run r33 (commit 1e04bb6, the ECO stage
with swaps alone) at SS, the model's arcs were 242.1 ps at
``u_stream_in.lane_read[0]`` (early) and 315.3 ps at
``u_extractor.window_bytes[32]`` (late), 73.3 ps apart, while the clock report
gave 60.0 ps of skew with the 5% derate; the clock gates' clock pins, the
earliest sinks of the tree (117.0 ps early with the derate), set neither arc.
The arcs of the table below, from r21, were not examined so.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``clk_core`` earliest (ps)
     - ``clk_core`` latest (ps)
     - ``clk_reg`` earliest (ps)
     - ``clk_reg`` latest (ps)
   * - SS
     - 211.7 (216.6)
     - 294.1 (297.9)
     - 37.6 (37.9)
     - 43.6 (43.9)
   * - TT
     - 175.1 (179.1)
     - 225.4 (228.6)
     - 29.6 (29.8)
     - 34.7 (34.9)
   * - FF
     - 157.5 (159.9)
     - 191.9 (195.1)
     - 25.4 (25.6)
     - 30.1 (30.3)

The first figure is the model of ``amrum_spf``, the figure in brackets that
of ``amrum_spf_eco`` on the kit update's extraction.

The block's own check of the limit adds the 5% late derate and a
``BUFx4_ASAP7_75t_R`` driving the clock pin, and so reads more. On r21 it
measured 332.1 ps of insertion and 71.5 ps of skew at SS (``make
clock-report``), and 336.1 ps and 70.3 ps on the kit update's extraction
(``make eco-clock-report``).

The setup and hold arcs of the models are taken at the block's clock pin,
so they contain the insertion delay. The stream inputs, for example, need up
to 204 ps of hold after the clock edge at the pin at SS, because their
registers see that edge later. To balance a neighbour with the block, the
chip's tree delivers the edge to the block's ``clk_core`` pin earlier than to
the neighbour's registers by the published insertion delay.


Port budgets
------------

The block is timed to these budgets in ``func``, relative to the mean
arrival of the port's clock at the block's registers, with a
``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each port. The minimum
delay is 0 for every port. In ``scan_shift`` every port has 3.0 ns each
way.

================================  ==========  ================  =================
Ports                             Clock       Input delay (ns)  Output delay (ns)
================================  ==========  ================  =================
``in_*``                          clk_core    0.360             0.400
``hit_*``                         clk_core    0.480             0.480
``reg_*``                         clk_reg     2.0               2.0
``scan_in``, ``scan_out`` 0 to 6  clk_core    0.454             0.454
``scan_in``, ``scan_out`` 7       clk_reg     2.5               2.5
================================  ==========  ================  =================

All paths between the two clocks, and from each reset pin to its
synchronizers, are bounded by a maximum delay of 0.909 ns and have no hold
check. ``scan_en`` and ``scan_mode`` are held at 0 in ``func``.


Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low and may change at any time.
Each passes a two-stage synchronizer on its own clock, so a reset takes
effect after the second or third rising edge of that clock after the pin
falls, and ends after the second rising edge after the pin rises. Hold each pin low for at least 15 ns (three
``clk_reg`` cycles), or the block may be left in an undefined state. In
``scan_shift`` the tester holds both pins at 1. The Amrum-SPF interface
document, section Resets, gives what each reset does.


Scan
----

The block is full scan with eight chains, shifted with ``scan_en`` and
``scan_mode`` at 1 and both reset pins at 1, both clocks at 10 ns. Every
scan flop has only an inverting output, so a chain of odd length returns its
input inverted. The lengths follow the placement, and the flow writes every
chain's order to ``reports/scan_chains.txt`` in the build folder.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 20 28

   * - Chain
     - Clock
     - Ports
     - Flops in r21
     - At ``scan_out``
   * - 0 to 5
     - ``clk_core``
     - ``scan_in[0..5]``, ``scan_out[0..5]``
     - 2,044 each
     - input as shifted in
   * - 6
     - ``clk_core``
     - ``scan_in[6]``, ``scan_out[6]``
     - 2,045
     - input inverted
   * - 7
     - ``clk_reg``
     - ``scan_in[7]``, ``scan_out[7]``
     - 79
     - input inverted

The four flops of the two reset synchronizers are not on a chain, and
``scan_mode`` bypasses them. The macros are not on the chains either.


Power
-----

The supply pins are the M9 straps of the block's grid, 1.6 um wide, with a
``VDD`` and a ``VSS`` strap every 10 um. The ``VDD`` straps are centred at
x = 8.86 + 10k um and the ``VSS`` straps at x = 3.86 + 10k um.

The block's drop is judged from the chip's bump array as planned. The bumps
of each rail stand 40 um apart in x and y, and the ``VSS`` array is offset
from the ``VDD`` array by 20 um in both directions. Each bump is a 16 um pad
that covers two M9 straps of its own net. In the block's coordinates
(orientation R0) the bumps over the block are these.

========  =======================  ===========  ========================
Rail      First bump centre (um)   Pitch (um)   Bumps over the block
========  =======================  ===========  ========================
``VDD``   (11.36, 11.36)           40           9 x 5 = 45
``VSS``   (31.36, 31.36)           40           9 x 4 = 36
========  =======================  ===========  ========================

If the chip's bumps land elsewhere on the block, the block's drop must be
judged again. Write the new points with ``make bump-sources`` and rerun the
sign-off's IR check.

The specification allows 2% of static drop on each rail. The block's drop and
the chip's drop up to the block's bumps add, so the 2% is shared between the
two levels. The whole sign-off run of r21 measured 1.15% (7.24 mV of 0.63 V
at SS) on the worse rail, on both levels, at the workload's power of
120.34 mW at SS (120.40 mW on the kit update's extraction) with the macros
counted at the specification's 9 mW and 5 mW. That leaves 0.85% (5.4 mV at
SS) to the chip level, from its supply through the package, the bumps and
any chip grid to the bumps of every copy. Each copy draws about 191 mA on
each rail at that power and voltage, so the chip must deliver about 3.1 A
per rail to the sixteen copies and keep the drop at each copy's bumps within
the 0.85%.


Rebuilding the views
--------------------

``make handoff`` builds every view of both routed databases. Run ``make
finish`` and ``make eco-kit`` first, or ``make signoff``, since the target
takes the databases as they stand. It reads these variables.

==================  ===================================  =====================================
Variable            Default                              Meaning
==================  ===================================  =====================================
HANDOFF_DATABASE    ``$(BUILD_DIR)/final.odb``           Routed database
HANDOFF_SPEF        the database's name with ``.spef``   Its extraction
HANDOFF_NETLIST     the database's name with ``.v``      Its netlist
HANDOFF_GDS         the database's name with ``.gds``    Its layout
HANDOFF_DIR         ``$(BUILD_DIR)/handoff``             Folder of the views
==================  ===================================  =====================================

``make handoff`` runs ``handoff-level`` with these defaults, and
``handoff-eco``, which runs it again with HANDOFF_DATABASE naming the ECO
level's final database and HANDOFF_DIR its build folder's ``handoff/``. That
level's SPEF is extracted with the kit update's rules, and its models and SDC
files are timed on that extraction. Either level alone is ``make
handoff-level`` or ``make handoff-eco``.

Each view is remade when its inputs change, and each step prints what it
wrote. The models print the insertion delay that they publish, and the
abstract prints its pins by layer.

================================  ==========================================================
View                              How it is made
================================  ==========================================================
GDS, netlist                      Copied from the database's files
SPEF                              The database's extraction, copied once for each corner
LEF                               ``flow/lib/handoff_abstract.tcl``, ``write_abstract_lef``
                                  with ``-bloat_occupied_layers``
Liberty                           ``flow/lib/handoff_model.tcl``, one session for each
                                  corner, from the functional constraints without the
                                  driving cell (written to ``handoff/work/``) and the
                                  crossings, with the extraction read
SDC                               ``flow/lib/handoff_sdc.tcl``, one session for each mode,
                                  with SS and FF loaded and the extraction read
================================  ==========================================================

On r21 the whole target took 10 minutes for both levels with two jobs
(``make -j 2 handoff``), beside the two levels' sign-off runs; on release
1.0's databases, with nothing beside it, 10 minutes as well (24 files, 11
views a level).
