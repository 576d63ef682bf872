Amrum-SPF specification
=======================

Amrum-SPF is the signature prefilter engine of the network security gateway
processor. It scans reassembled payload at eight bytes per cycle on a 1.1 GHz
core clock (70.4 Gb/s), flags every (window, group) pair whose bytes pass a
lossy table lookup, checks all 16 sub-patterns of each flagged group exactly
against the window, and returns one 64-bit record for each exact hit. The chip
carries sixteen engines, and the driver shards the signature set across them.
Each engine holds up to 512 eight-byte sub-patterns in 32 groups of 16.

The two-stage scheme (a lossy prefilter, then an exact check of what it
passes) follows H. Nakahara, T. Sasao, M. Matsuura and Y. Kawamura, "A Virus
Scanning Engine Using a Parallel Finite-Input Memory Machine and MPUs",
section 3.1 (Two-stage Matching), and C.-C. Wu, S.-H. Wen, N.-F. Huang and
C.-N. Kao, "A Pattern Matching Coprocessor for Deep and Large Signature Set in
Network Security System", IEEE Globecom 2005, section II (Related Work).

The block is built in ASAP7 with ten fakeram macros and closed at the slow
corner (SS, 0.63 V, 100 C), with hold also checked at the fast corner. It is
then re-closed by ECO on the updated kit. What you see at the ports and
registers, including the exact stream rules and record order, is in the
Amrum-SPF interface document. This document describes how the block does it.


Function
--------

Each beat carries eight byte lanes. Every present lane ends a window of the
eight bytes up to and including it. Each of the eight lanes looks up its byte
in its own copy of the prefilter table. A table row holds, for each window
position p, a match vector with one bit per group, set when that byte value at
position p passes for some member of the group. A window and group form a
candidate when every present position passes. Absent positions (before the
start of the unit, or on lanes without a byte) pass, and short sub-patterns
are therefore found at the start of a unit.

For every candidate, two verify engines read the group's 16 fragment rows,
eight from each bank, one row pair per cycle, and compare prefix and mask with
the window bytes. Each exact hit produces a record with the unit's context,
the sub-pattern index and the offset of the window's last byte.

Only the input applies backpressure. The table pipeline has a fixed latency
and never stalls. Beats that hold candidates wait in the candidate queue for
the verify engines, and the verify engines issue a row pair only when the hit
queue has room for its results.


Pipeline
--------

Cycle 0 is the ``clk_core`` edge that accepts a beat, and cycle n is the n-th
edge after it. The register in row n is loaded at that edge.

.. list-table::
   :header-rows: 1
   :widths: 10 56 34

   * - Cycle
     - Stage
     - Module
   * - 0
     - Input register at the west pins (data, byte enables, sop, eop,
       context) and the unit state
     - ``spf_stream_in``
   * - 1
     - Lane address register and chip enable beside each table macro, muxed
       with the row command address
     - ``spf_table_lane`` (x8)
   * - 2
     - Table read inside the macro (218 ps access, estimate)
     - ``spf_table_ram``
   * - 3
     - Capture register fed straight from ``rd_out``, with no logic between
     - ``spf_table_lane``
   * - 4
     - Partial AND of each window within each half of the row (lanes 0 to 3,
       lanes 4 to 7) and with the previous beat's carry
     - ``spf_window_and``
   * - 5
     - Candidate register, 8 x ``GROUPS`` bits
     - ``spf_window_and``
   * - 6
     - Candidate queue write for a beat with any candidate, together with
       the previous beat's lanes 1 to 7 and the beat's number in its unit.
       Credit return for a beat without one. Per-beat candidate count.
     - ``spf_cand_queue``

The input beat reaches the registered candidate vector in five cycles. The
beat's bytes, present lanes, sop, eop and context follow the table pipeline in
a delay line. The offset of a window's last byte is the beat's number in its
unit times eight plus the window number.

Window j of beat t is the AND of lanes 0 to j of beat t and lanes j+1 to 7 of
beat t-1. The beat t-1 part is held in a carry register per window and group.
The carry is set to all ones by a beat with ``in_sop`` and by a table write.

After the candidate queue, the extractor walks the head entry's candidates in
record order and hands one candidate (window, group, window bytes, present
positions, context, offset) to both verify engines every eight cycles. It
offers the next candidate in the cycle in which the engines take the last row
pair of the previous one. Candidates thus run back to back across queue
entries.

Each engine issues rows g*8 to g*8+7 of its bank, one a cycle, with the
fragment address register, the macro read, a capture register and a compare
stage. Its results enter the hit queue, which takes two records and gives one
a cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Latency
     - Cycles of ``clk_core``
   * - Beat accepted to candidate register
     - 5
   * - Beat accepted to candidate queue write
     - 6
   * - Beat accepted to its candidate count in ``spf_regs``
     - 9
   * - Beat accepted to UNIT_CANDIDATES and LAST_UNIT_CANDIDATES updated
     - 11
   * - Beat accepted to MAX_UNIT_CANDIDATES, FLOOD and FLOOD_CONTEXT updated
     - 12
   * - Queue write to candidate offered to the engines, extractor idle
     - 3
   * - Candidate taken to its first row pair issued
     - 1
   * - Row pair issued to compare result
     - 4
   * - Compare result to ``hit_valid``, hit queue empty
     - 2
   * - Beat accepted to its first record on ``hit_data``, block idle
     - 16

``spf_regs`` adds each beat's count in two 16-bit halves on successive
cycles, to keep each carry chain short. The low half is added when the count
arrives, and the carry goes into the high half one cycle later. A sticky flag
per unit remembers saturation, so the running count stays at 0xFFFF_FFFF for
the rest of the unit.


Units
-----

Each unit is one module in one file. Instance names are those in the top
module ``amrum_spf``.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Module
     - Instance
     - Function
   * - ``spf_stream_in``
     - ``u_stream_in``
     - Input register, unit state, offsets, present masks, protocol error
   * - ``spf_table_lane``
     - ``u_lane[0..7].u_ctrl``
     - Lane address register, capture register, row staging with the
       permutation to macro bits, row command decode for its lane
   * - ``spf_table_ram``
     - ``u_lane[0..7].u_ram``
     - Wrapper of ``fakeram7_256x256`` (``u_macro``), or of
       ``fakeram_256x128`` when ``GROUPS`` is 16
   * - ``spf_window_and``
     - ``u_window_and``
     - Window AND network, carry registers, candidate register
   * - ``spf_cand_queue``
     - ``u_cand_queue``
     - Candidate queue, input credits, per-beat candidate counts
   * - ``spf_extractor``
     - ``u_extractor``
     - Walks each queue entry's candidates in record order
   * - ``spf_verify``
     - ``u_verify[0..1].u_engine``
     - Verify engine of one fragment bank, fragment row staging and capture
   * - ``spf_frag_ram``
     - ``u_verify[0..1].u_ram``
     - Wrapper of ``fakeram_256x128`` (``u_macro``)
   * - ``spf_hit_queue``
     - ``u_hit_queue``
     - Hit queue, issue permission, registered hit output
   * - ``spf_regs``
     - ``u_regs``
     - Core side of the register port, registers, counters, row commands
   * - ``spf_reg_port``
     - ``u_reg_port``
     - ``clk_reg`` side of the register port handshake
   * - ``spf_sync``
     - inside ``spf_reg_port`` and ``spf_regs``
     - Two-flop synchronizer
   * - ``spf_reset_sync``
     - ``u_core_reset_sync``, ``u_reg_reset_sync``
     - Reset synchronizer, both edges synchronized
   * - ``spf_clock_gate``
     - ``u_gate``, ``u_*_gate`` in each unit
     - Wrapper of ``ICGx1_ASAP7_75t_R``


Memories
--------

=========================  ==================  =============  =====  ===========================
Instance                   Macro               Size (um)      Count  Content
=========================  ==================  =============  =====  ===========================
``u_lane[0..7].u_ram``     fakeram7_256x256    33.25 x 84.0   8      one table copy per lane
``u_verify[0..1].u_ram``   fakeram_256x128     16.72 x 84.0   2      fragment bank 0 and 1
=========================  ==================  =============  =====  ===========================

At ``GROUPS`` = 16 the table macros are fakeram_256x128. Every macro has its
pins on the left edge on M4, with ``rd_out`` in the lower 37 um, ``wd_in``
above it and address, controls and clock at the top. The Liberty views of the
macros are typical only (218 ps access, 50 ps setup and hold). Every figure
that depends on macro timing is therefore an estimate and carries a 10%
derate. A macro's chip enable is high only for a valid beat, a verify row or a
row command.

Table rows
~~~~~~~~~~

The driver sees a table row as eight words (ROW_DATA word p), where word p is
the match vector of window position p and bit g is group g. Inside a lane the
row is stored in group-major order. The eight position bits of one group sit
on neighbouring macro pins, which keeps the window network of one group local.

===================  ===========================================
ROW_DATA             Macro bit
===================  ===========================================
word p, bit g        g*8 + p  (g < ``GROUPS``, p = 0 to 7)
===================  ===========================================

The permutation is wiring between the staging in ``spf_table_lane`` and the
macro's ``wd_in``, and the same on the read side. All eight lanes hold the
same table and are always written together.

Fragment rows
~~~~~~~~~~~~~

Row g*8 + k of bank b holds member b*8 + k of group g. ROW_DATA words 0 to 3
map to row bits 127..0, with word 0 holding bits 31..0, and the macro stores
the row bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 14 18 22 46

   * - Row bits
     - ROW_DATA
     - Field
     - Meaning
   * - 63:0
     - words 0 and 1
     - prefix
     - Byte i at bits 8i+7..8i, for window position i
   * - 71:64
     - word 2 [7:0]
     - byte mask
     - Bit i set when position i is compared
   * - 87:72
     - word 2 [23:8]
     - sub-pattern index
     - Returned in the record
   * - 88
     - word 2 [24]
     - valid
     - The row takes part
   * - 127:89
     - rest
     - 0
     - Write 0

A sub-pattern shorter than eight bytes is normally written right-aligned, with
its last byte at position 7 and the mask clearing the positions in front of
it. Its record then gives the offset of its last byte.


Registers
---------

The register port loads tables and fragments, enables the stream and reports
the candidate counts. The register map, the row command format and the
counting rules are given in the Amrum-SPF interface document, section Register
port. The port holds the request in ``clk_reg`` registers and crosses into
``clk_core`` by a four-phase handshake. ``spf_regs`` carries out the access in
``clk_core`` and holds the read data while the handshake is open.

``spf_regs`` sees the request two core edges after it arrives. An access then
takes three core cycles. On the edge that takes the access, every address
and command select is decoded from the held fields and registered, and a
one-hot word select is loaded into the copy of each lane and bank that answers
the read. There are ten copies (``read_select`` is 10 x 8 bits), each placed
beside its channel, so no select net crosses the die, each bit drives only
the words of one channel, and the wide word buses feed no decode logic. Each channel registers its selected word beside it on the
next edge, and ``spf_regs`` registers the words that return on every edge,
without an enable, so the word select and the wire across the die each have a
cycle of their own and need no timing exception. The answer is loaded into
the held read data on the third edge after the access is taken, with the
acknowledge. ROW_RESULT words are ANDed with a flag (``result_held``) that a
read command sets and that a write of CTRL with ENABLE set, any other row
command or a core reset clears. A
ROW_CMD write takes ten cycles, which covers the row operation, the capture in
every channel and two cycles of staging hold after the write strobe. The
acknowledge returns through two ``clk_reg`` flops, and ``reg_ack`` follows one
edge later.

=========================================  =================================
Register access                            ``clk_reg`` cycles
=========================================  =================================
``reg_req`` raised to ``reg_ack``          4 or 5
Same, for a ROW_CMD write                  6
Back-to-back accesses, start to start      6 or 7
=========================================  =================================

Cycles are counted from the ``clk_reg`` edge after which ``reg_req`` rises to
the edge that raises ``reg_ack``, and from one start of the handshake to the
next. The spread of one cycle comes from the phase of the two clocks. The port
starts the next request only after the core's acknowledge has fallen, which
sets the back-to-back rate.

The row staging (ROW_DATA) is held beside every macro, in each lane and in
each bank, and loaded over a 32-bit word bus to avoid a 256-bit bus across the
die. A write command writes all copies from their own staging in the same
cycle. A read leaves the row in the capture registers of the lane or bank that
was read, and ``spf_regs`` reads it back over the same word bus. Scanning
reloads those registers, so ROW_RESULT reads 0 once ENABLE is set again. ROW_DATA
reads return the staging of bank 0 for words 0 to 3 and of lane 0 for words 4
to 7.

STATUS.IDLE is a register in ``spf_regs`` (``settled``). It is set one cycle
after the block holds no beat, candidate or record and both counter stages
have finished, so it rises up to three cycles after the rest of the block has
emptied. The counters are then exact. The row command check uses the same
register, so a row command runs exactly when a read of STATUS would show IDLE.


Resets and modes
----------------

Each reset pin drives a ``spf_reset_sync``, two plain flip-flops in series
on the pin's clock, kept off the scan chains. Both edges of the pin pass
through them, so the output falls just after the second rising edge after
the pin falls and rises just after the second rising edge after the pin
rises, and it changes only on a clock edge. ``reg_ack`` is ANDed with the
output of ``u_reg_reset_sync``, and ``in_ready`` and ``hit_valid`` with that
of ``u_core_reset_sync`` (below), so each port output falls in the
same cycle in which the synchronizer asserts, one edge before the synchronous
resets of the logic take effect, and never inside a neighbour's setup window.
A transfer at the edge on which the synchronizer asserts still completes, and
its beat, record or access is then dropped or carried out again by the rules
of the interface document, section Resets. A pin that fell asynchronously
straight into the gates, as in an asynchronously cleared synchronizer, could
drop ``in_ready`` or ``hit_valid`` inside the setup window of a neighbour that
is not in reset, and static timing would not see it, since the reset pins
carry only a maximum delay.

The interface document asks for each reset pin to stay low for at least
15 ns (three ``clk_reg`` cycles). That covers two edges of the pin's own
synchronizer and two edges of ``clk_reg`` for the register port's
``spf_sync`` of the core reset, so the port always sees a core reset and
never takes ``core_rdata`` from an access that the core carries out again.

``rst_core_n`` drives one synchronizer on ``clk_core``,
``u_core_reset_sync``. Its output ``core_rst_n`` resets the core logic and
also drives the ANDs in front of ``in_ready`` and ``hit_valid`` (and the
stream stage's own gate), so the port gates and the logic behind them assert
and release at the same edge, whatever the phase of the pin and its wire
delay: no beat or record completes at a port at a later edge than the logic
behind it could take it, and the logic takes none that its port did not show.
A first stage that resolves late moves them all together. The pin is sampled
by that one first stage alone, which feeds nothing but its second stage, as
the ``signoff`` crossings check requires of a synchronizer. The paths from
``core_rst_n`` to the two output pins are ordinary ``clk_core`` paths, timed
against the ports' output budgets.

The reset skew test (``make reset-skew-sim``) holds this. It finds every
synchronizer instance of ``rst_core_n`` in the RTL and makes a copy in which
that instance takes the pin through one more ``clk_core`` flop, as its wire or
a late-resolving first stage could make it, and runs the testbench's core
reset cases on each. At every edge it checks
that a beat or record changes hands at a port exactly when the stream stage or
the hit queue takes or gives it, besides the testbench's own checks.

Only control state (valid bits, pointers, counters, configuration) is reset,
synchronously, from the synchronizer output. Datapath registers have no reset.
The core's reset state reaches ``spf_reg_port`` through a ``spf_sync``. The
port gives no ``reg_ack`` while it sees the core in reset, from the second
``clk_reg`` edge after the reset takes effect (the third when the
synchronizer samples late), and carries out the held access after the core's
reset releases. Until then it can still acknowledge an access that the core
carried out before the reset took effect, with read data from before the
reset; a write acknowledged so is cleared by the reset. After ``rst_reg_n``, the port starts
no request until the core's acknowledge of the access it held has fallen. A
stale acknowledge can thus never answer a new request.

The block has two modes.

===============  ==========================================================
Mode             Settings
===============  ==========================================================
``func``         ``scan_en`` = 0 and ``scan_mode`` = 0 by case analysis
``scan_shift``   ``scan_en``, ``scan_mode``, ``rst_core_n`` and ``rst_reg_n``
                 = 1 by case analysis, both clocks at the scan shift period
===============  ==========================================================

``scan_mode`` bypasses both reset synchronizers, and the reset pins then
control their domains directly. Clock gates take ``scan_en`` as their test
enable.


Scan
----

The design is full scan. Every flip-flop except the four of the two reset
synchronizers is a scan flop without asynchronous reset, because ASAP7 has no
scan flop with one. The synchronizer flops stay plain ``DFFHQNx*`` off the
chains, because ``scan_mode`` bypasses them and no chain may end on a
synchronizer's first stage. Synthesis maps every flop to ``DFFHQNx*``, and the flow
swaps each for the ``SDFHx*`` of the same drive and threshold voltage before
global placement. In the RTL ``scan_in`` is unused and ``scan_out`` is tied to
0. The macros are not on the chains. The scan pins are on the south edge, east
of ``clk_core``.

========  ============  ================================================
Chain     Clock         Flops in runs r20 and r21
========  ============  ================================================
0 to 6    ``clk_core``  2,044 each (chain 6: 2,045), 14,309 in all
7         ``clk_reg``   79 (``spf_reg_port`` and its synchronizers)
========  ============  ================================================

The chains are first stitched by location at the start of detailed
placement, so that placement and the early checks see complete chains.
After the clock tree they are stitched again, before hold repair, with the
flops grouped by clock leaf, so that consecutive flops share a leaf wherever
possible and the shift paths need few hold buffers. The ``clk_core`` leaves
are dealt to seven chains of equal count from west to east. Each chain runs
north through the west half of its region and back south through the east
half, because both of its ports are on the south edge. A flop whose data input
comes from the other clock is not left at the end of a chain. ``SDFH`` has
only a QN output, so every stage inverts and a chain of n flops returns its
input inverted when n is odd. The lengths change with each placement, and the
stitch writes the order of every chain to ``reports/scan_chains.txt`` in the
build folder.


Clocking
--------

``clk_core`` enters at the centre of the south edge and ``clk_reg`` beside the
register port pins. The two clocks are asynchronous, and every path between
them is one of the crossings below.

============================  ==============  ====================================
Item                          Limit           First closure target
============================  ==============  ====================================
``clk_core`` insertion delay  at most 350 ps  at most 340 ps
``clk_core`` skew             at most 80 ps   at most 72 ps at SS, TT and FF, on
                                              extracted parasitics
Clock-pin slew at TT          at most 60 ps   at most 54 ps
Setup slack at SS             0               at least 15 ps
============================  ==============  ====================================

Insertion and skew include the macro clock pins, which sit at the top of each
macro's pin edge, along the north edge of the die. The farthest sinks are
therefore the clock pins of lanes 0 and 7, about 300 um (Manhattan) from the
clock pin. The limits are the specification's and hold for the ECO on the
updated kit as well. The first closure targets leave a guard band for that
update, derived below.

Every datapath register group that loads only on a beat, a candidate or a
row has its own clock gate (``spf_clock_gate``). This covers the input
register and its delay line, the capture registers, the window network, the
candidate and hit queue entries, the extractor, the verify engines and the row
staging. The hit output register (``hit_data``) is loaded through a plain
enable instead. Its load follows ``hit_ready``, which arrives late in the
cycle, and a clock gate's enable must settle before the gate's own clock
edge, which comes ahead of the flops' edge. The registers of ``spf_regs`` and
``spf_reg_port`` also use plain enables.

A buffer at the south pin drives the trunk north to the tree's root buffer at
the centre of the core registers, from which the tree spreads to the logic
band and the table row. The tree uses SLVT ``BUFx12f`` buffers, because a
gated register sits nine to eleven cells below the clock pin and LVT buffers
would put it near 480 ps at SS. Each macro clock pin hangs on a leaf buffer of
its own, a sibling of the leaf buffer whose registers lie nearest the pin. The
macro then sits at the same depth as its capture registers, which a tree of
its own would not, and its load stays off their net. The first closure uses no
useful skew, since it cannot rescue the macro-to-flop paths within the
insertion limit; the kit-update ECO may slow the leaves of registers captured
from an input port (Kit update).

Every leaf buffer that drives only register clock pins stands at the centroid
of its registers, with the tree's dummy loads of its net beside it. The tree
builder leaves a leaf buffer where its topology put the branch: in run r19 the
leaves of the verify engines' gated trees stood up to 80 um from their
registers, with a dummy load 30 um off, and those pins reached 71.5 ps of
clock-pin slew at TT.

Guard band for the kit update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit update raises capacitance per unit length by 10% on M1 to M4 and by
6% on M5 to M7, with resistance unchanged. The upper tree runs on M5 to M7,
and the leaf nets, which end in stubs on M1 to M4, gain 3 to 5% in clock-pin
slew. A leaf built to 54 ps at TT therefore stays below about 57 ps, under the
60 ps limit. The leaves gather at most 20 sinks within 24 um to hold that
figure. Insertion and skew keep 10 ps and 8 ps of their limits in hand.

A flat setup guard is not enough, because the update costs wire-dominated
paths more than 15 ps. The lane address run from the west input register to
lane 7 is about 400 um of M3 with a buffer every 100 um, and about 150 ps of
its delay scales with wire capacitance. Under the update it loses 16 to
23 ps. The first closure is therefore also timed with the kit update's scaled
extraction rules (the what-if run, ``make whatif``). There, setup, insertion,
skew and clock-pin slew should meet the specification, or miss it only by
what the ECO can repair with a few hundred instances.

Every repair of slew, capacitance and fanout keeps a 10% margin on slew and
capacitance, from placement to the routed-database ECO, so that the added
capacitance does not push a repaired net over its limit. At global route the
slew margin is 20%: on run r20 one net of 37 loads, whose slew came from its
wire, read 278 ps at its far pin on global-route parasitics and 338 ps on the
routed extraction, 21% more, so the 10% margin let it through to the ECO
stage, which can only mend such a net with new buffers and a new route.
Where the ECO stage itself brings new cells, its repair keeps a 25% slew
margin (240 ps), since its new route moves every wire: on r34, net729 (52
loads) read 260 ps at its far pin at FF on the route stage's extraction and
324 ps after the stage's new route, with its capacitance within 5%. On r34's
routed database that margin takes 68 nets, against 3 at 10%.
Timing repair keeps the margins in the table.

==================================  ============  ===========
Stage                               Setup margin  Hold margin
==================================  ============  ===========
Clock tree                          30 ps         15 ps
Global route                        30 ps         12 ps
Routed-database ECO stage           15 ps         5 ps
==================================  ============  ===========

Setup keeps twice the 15 ps target on estimated parasitics, because the
update costs wire-dominated paths up to 23 ps. Hold keeps 15 ps at the tree
for extraction and for flat timing at the top level, and 12 ps at global
route, because the extraction of run r15 read the hold of a scan chain hop
9 ps worse than its global route had. A larger margin there costs buffers on
thousands of scan hops that the tree's repair left between 12 and 20 ps.

The routed-database ECO stage is the first closure's last repair, on
extracted parasitics. It keeps the 15 ps setup target on the kit update's own
extraction at SS, which is the worse of the two for every path, and 5 ps of
hold on the present extraction. It first swaps cells between their threshold
voltages, which share one outline, pin shape and wiring, so that no wire
moves: a faster driver for slew, faster cells on a failing setup path, then
the path's launch and capture registers where its gates leave it short, and
slower cells, or the capturing register in either direction, on a failing
hold path. A faster launch register keeps the hold slack through its outputs
at the margin or where it was, and a faster capture register the hold slack
at its endpoint. A swap stays only if the pin or endpoint that asked for it improved
and the design's worst setup and hold slack kept their margins; a cell slowed
for hold keeps 40 ps of setup on the present extraction. Only a miss that the
swaps leave brings new or resized cells. They are placed with every other
cell locked; then every wire is removed, the global route is made again with
the route stage's layers and adjustments, and the detailed route runs as in
the route stage (75 min in r34). The new route's extraction can differ from
the one that the repair read, so the swaps then run once more, in the same
order and with the same margins, on the extraction of the routed result, and
the database is written again if any was made. What they leave stays listed
in the stage's log and report; no further route follows. A route of the changed nets alone is
not offered: the detailed router reassigns every net's guides on a database
with wires, and such routes left markers on the upper clock tree's
double-spacing nets. ``make eco ECO_SWAPS_ONLY=1`` keeps the swaps alone and
leaves any miss listed, for a sign-off run when a new route cannot be
afforded.

Timing exceptions
~~~~~~~~~~~~~~~~~

The exceptions are listed here with their reasons. The crossing exceptions
apply in both modes. The reset pins' bound and the staging multicycle apply
in ``func`` only, and the hold exception at the macros' write data in
``scan_shift`` only.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Paths
     - Exception and reason
   * - From ``clk_reg`` to ``clk_core`` and from ``clk_core`` to ``clk_reg``
     - ``set_max_delay`` of 0.909 ns with ``-ignore_clock_latency``, and a
       false path for hold. The clocks are asynchronous. Every such path ends
       at a two-flop synchronizer or at a register that samples it only while
       it is stable. The bound is derived under Crossings below.
   * - From the ``rst_core_n`` and ``rst_reg_n`` pins, in ``func``
     - ``set_max_delay`` of 0.909 ns with ``-ignore_clock_latency``, and a
       false path for hold. Both edges of each pin pass its two-flop
       synchronizers, so only a delay bound applies. An input delay of 0 on
       the pin's own clock gives the first stage a clocked path for the
       unconstrained-endpoint check, and the maximum delay replaces its setup
       check.
   * - ``rst_core_n`` and ``rst_reg_n`` in ``scan_shift``
     - Held at 1 by ``set_case_analysis``, with no bound. The tester keeps
       both pins inactive and static while shifting, and with ``scan_en``
       high every flop takes its scan input, so the reset paths carry no
       shift data.
   * - From the row staging registers (``u_lane*.u_ctrl`` and
       ``u_verify*.u_engine``) to ``wd_in`` of every macro
     - Multicycle ``-setup 2`` and ``-hold 2``, so hold is checked at the
       edge before launch. The staging is loaded only between row commands.
       The staging stability assertions in ``spf_table_lane`` and
       ``spf_verify`` fail in every testbench run if the staging changes
       within two cycles of a write strobe, so no write strobe falls on the
       edge at which the staging changes. The 2,304 macro write-data pins
       then need no hold buffers.
   * - To ``wd_in`` of every macro, in ``scan_shift``
     - False path for hold. With ``scan_en`` held at 1 every flop takes its
       scan input, so what a macro captures on ``wd_in`` reaches no chain.
       The macros' outputs end only at flop data inputs that shifting
       deselects, at clock gate enables or at macro inputs, which
       ``make shift-fanout`` proves on the netlist. The row staging shifts
       every cycle in this mode, so the functional multicycle does not apply.
       Without the exception, r15 missed hold at 2,297 ``wd_in`` pins by up
       to 64 ps at FF.

Two further settings look like exceptions but are not. The scan ports have
port budgets in ``func`` instead of a false path. They carry no function with
``scan_en`` at 0, but a chain end is a real path from a port to a flop or
from a flop to a port, so each port gets half a period of its chain's clock
(0.454 ns for chains 0 to 6 on ``clk_core``, 2.5 ns for chain 7 on
``clk_reg``). The fakeram cells take a derate of 10% on delays and checks
instead of the 5% of other cells and nets, because their Liberty view is
typical only.


Floorplan
---------

The die is a 2:1 rectangle with the long side horizontal, sized around a
core at 52% utilization. The utilization counts the synthesized standard
cells, with every flop as its scan twin, and the macros. The sizing is derived
under Sizes and margins. Routed utilization is higher by the clock tree,
repair and taps, and the floorplan check reports it beside the floorplan
figure. The data flow runs west to east.

* The eight table macros form one row flush with the north edge of the core
  (to the nearest row), in lane order from west to east, centred with about
  10.1 um to spare on each side. They stand in facing pairs (0 and 1, 2 and
  3, 4 and 5, 6 and 7). Even lanes are mirrored with their pins facing east, odd lanes keep
  their pins facing west, and each pair faces a channel of 17 um. The
  channel holds both lanes' capture registers beside ``rd_out``, the row
  staging beside ``wd_in`` and the address registers at the top. The backs of
  neighbouring pairs stand 1.08 um apart (1.04 to 1.09 um once snapped to the
  placement sites).
* The two fragment banks stand on the south edge of the core and face each
  other across a 12 um verify channel. The pair ends under the east edge of
  lane 6, clear of the channel of lanes 6 and 7, and the hit queue sits
  between it and the hit pins. Bank 0 is mirrored with its pins facing east.
* Below the row, the logic band runs with the data. The input stage is
  placed in the west, the window network outputs and the candidate queue in
  the centre, the extractor east of the centre, the verify engines and the hit
  queue at the east edge, and the registers and the port beside the south
  pins.

==============================  ====================================================
Pins                            Place
==============================  ====================================================
``in_*``                        west edge, in bus order
``hit_*``                       east edge, in bus order, from the south corner up
                                to 10 um above the fragment banks
``clk_core``                    centre of the south edge
``rst_core_n``                  south edge, 2 um east of ``clk_core``
``reg_*``                       south edge, in bus order, between 20% and 44% of
                                the core width from the west
``clk_reg``, ``rst_reg_n``      south edge, 2 um and 4 um east of the ``reg_*``
                                pins
``scan_*``                      south edge, 6 to 26 um east of ``clk_core``
==============================  ====================================================

Horizontal pins are on M4 and vertical pins on M5. Signals route on M1 to M7.
M8 and M9 carry power.


Power grid
----------

Static IR drop must stay within 2% of the supply on each rail, with 9 mW per
table macro and 5 mW per fragment bank. The drop is judged at the slow corner,
whose 0.63 V supply draws the most current for a given power, so the limit is
12.6 mV. The feed points are taken as ideal, so the 2% covers the block's own
grid, and the drop in the bumps and the package belongs to the chip.

===========  ============================================  ==========  ================
Layer        Use                                           Width (um)  Pitch per net
===========  ============================================  ==========  ================
M1, M2       rails along the cell rows                     0.018       0.54 um
M5           straps, also landing on the macros' M4 pins   0.12        5.4 um
M8, M9       mesh over the whole core and the macros       1.6         10 um
===========  ============================================  ==========  ================

On each strap layer a VDD and a VSS strap run side by side, and the pair
repeats at the pitch in the table. The macros' supply pins run east to west
on M4 across the whole macro, so every M5 strap that crosses a macro lands on
them. The M9 straps are the block's supply pins, so the abstract shows where
the bumps land.

The table row draws about 76 mW (72 mW in the macros, the rest in the
channels) in about 27,000 um2, or 2.8 W/mm2. The grid is sized for the row and
not for the die average. The drop is judged from feed points on the M9 straps
under the chip's bumps (``flow/lib/bumps.tcl``). The bumps of each rail are 40
um apart, and the two rails are offset by 20 um in x and y. Each bump is
modelled as the strap points under a 16 um pad, which with a 10 um strap pitch
always covers two straps of its own net. Each rail then has one bump per 1,600
um2, and about 17 bumps per rail feed the table row, each carrying about 7 mA
(76 mW at 0.63 V). An early grid run on the floorplan (``make ir-early``),
with the macro powers, checks the drop before placement. These figures rest on the specification's
macro powers and on typical-only macro views, so they are estimates.


Sizes and margins
-----------------

Die outline
~~~~~~~~~~~

Synthesis gives about 41,800 cells at ``GROUPS`` = 32 and about 30,300 at
``GROUPS`` = 16 (synthesis only), so ``GROUPS`` = 32 comes nearest to the
planned 50,000. The floorplan script sizes the core from the synthesized
netlist at ``GROUPS`` = 32, counting every flop at the size of its scan twin.

==================================================  ===============
Item                                                Area (um2)
==================================================  ===============
8 table macros, 33.25 x 84.0                        22,344
2 fragment macros, 16.72 x 84.0                     2,809
Standard cells at synthesis, flops as scan flops    7,653
Total                                               32,806
Core at 52% utilization                             63,088
Core as built, 357.480 x 176.580                    63,124
Die, 361.800 x 180.900                              65,450
==================================================  ===============

The die is exactly twice as wide as it is high, and it keeps a core margin m
of 2.16 um on every side. For a core area A at 52%, the flow
(``flow/lib/floorplan.tcl``) solves

.. math::

   (2H - 2m)(H - 2m) = A

for the die height H, which gives 180.85 um. It then rounds the core height
up to whole rows of 0.27 um (654 rows, 176.580 um), makes the die exactly
twice as wide as it is high (361.800 x 180.900 um), and cuts the core width
down to whole sites of 0.054 um (357.480 um). The cells and macros then fill
52.0% of the core, and the die area of 65,450 um2 lies within the goal of
64,600 to 65,900 um2. Routed utilization is higher by the clock tree, repair
and taps, and ``make check-floorplan`` reports it beside the floorplan
figure. The outline is fixed at RTL freeze.

The table row is four pairs of 2 x 33.25 um with a 17 um channel, plus three
1.08 um gaps between the backs of the pairs, or 337.2 um. It is centred on
the north edge with about 10.1 um to spare on each side. Those end pieces,
and any row piece under 14 um wide, get no rows, because the tap cell
inserter leaves such pieces without a tap. The channels were 12 um at
first. With 12 um channels each held about 3,150 cells and 13,500 pins
beside about 1,040 macro pins, and global routing could not clear its
overflow there (run r03). A 16 um channel keeps only 13.84 um of row inside
the macro halos, so its rows were dropped (run r04). At 17 um each channel
keeps 14.84 um of row. The row is 84 um
tall and leaves a logic band of about 93 um below it. The fragment banks (84
um tall, 45.4 um wide with their channel) stand in the south-east corner of
that band, with about 9 um between them and the table row. At first the
east bank stood 16 um from the east edge, which put bank 0 right under the
channel of lanes 6 and 7. The 512 capture outputs of that channel then had
only the 9 um gap and M6 over the bank to leave by, and global routing
overflowed there (runs r06 and r07). The pair now ends under the east edge
of lane 6, about 60 um from the east edge of the core.

The core is at least 172 um tall, so that the banks fit under the table row
with a 4 um gap. At 2:1 and 52% that floor is reached when the cells fall
below about 6,000 um2, and the utilization would then drop below 52%.

Candidate queue
~~~~~~~~~~~~~~~

A beat takes a credit when it is accepted at edge 0. A beat without candidates
returns its credit at edge 6, when it would have been written. Because
``in_ready`` is a register, that credit is first used by a beat accepted at
edge 7. A credit therefore serves one beat every seven cycles (six beats
between acceptance and queue write, and one for the ``in_ready`` register),
and seven credits keep the input at full rate when no beat holds a candidate.
A beat that holds candidates keeps its entry until the extractor takes it and
returns the credit one cycle later. At the full-rate condition one entry is
being walked and one more may wait, because beats with candidates do not
arrive in step with the eight-cycle extraction slots. The queue therefore has
7 + 2 = 9 entries.

Beats without candidates take no entry. They keep passing at full rate while
the engines work on a long entry, as long as no more than two further beats
with candidates arrive in the meantime.

Hit queue and issue credit
~~~~~~~~~~~~~~~~~~~~~~~~~~

An engine issues a row pair only when the hit queue has room for that pair and
for every pair already in flight, two entries per pair. A pair is in flight
for the four cycles from issue to compare result, and the issue credit is
formed in registers a cycle ahead, so an issuing pair may find four pairs in
flight. That takes 2 x (1 + 4) = 10 entries. A candidate whose 16 rows all hit
writes two records a cycle while the port drains one, and it leaves up to nine
records stored once its last result arrives. The hit queue therefore has 10 +
9 = 19 entries, and the output register holds one more record.

With ``hit_ready`` low, the engines stop with room already kept for every pair
in flight, and the queue cannot overflow. With ``hit_ready`` high, a candidate
whose 16 rows all hit runs without a stall from an empty queue. A cycle count
of the credit rule shows that 14 entries would just do, so 19 leaves five
entries for records of earlier candidates.

``hit_ready`` arrives 480 ps into the cycle, so it reaches only flops and the
enable of the output register. The queue registers its read state (read
pointer, stored count, issue credit) as if ``hit_ready`` were high and
corrects it in the next cycle from the registered ``hit_ready``. ``hit_valid``
has an internal twin (``offered``) that the queue logic uses, so the port
register drives only the reset gate in front of the pin. An assertion checks
that the two never differ.

Crossings
~~~~~~~~~

Every path between ``clk_reg`` and ``clk_core`` is bounded by
``set_max_delay`` of 0.909 ns (one core period), and hold is not checked on
it. The held address and data are launched with the request. The core first
uses them in the cycle after the request leaves its two-flop synchronizer, at
least one core period after the first synchronizer flop has sampled the
request. A delay of at most one core period therefore lets them settle before
they are used. In the other direction the read data are loaded into
``clk_core`` registers on the edge that raises the acknowledge, and
``spf_reg_port`` captures them two ``clk_reg`` edges (10 ns) after it first
samples the acknowledge. Here 0.909 ns leaves a wide margin. The same bound
applies to the core reset state into ``clk_reg`` and, in ``func``, to the
reset pins into their synchronizers. Each crossing is a single bit through
``spf_sync``, or a bus that is qualified by one.

Table read
~~~~~~~~~~

The table read is the path that fixes the channel layout. It runs from the
macro clock through the access to the capture flop, with no logic between.

=====================================  ===============
Item                                   ps
=====================================  ===============
Clock period                           909
Setup uncertainty                      -27
Macro access, derated (estimate)       -240
Left for skew, wire and flop setup     642
=====================================  ===============

The capture flops are placed beside ``rd_out`` in the channel. The wire is a
few um long, and the margin covers the 80 ps skew limit with room. The paths
that need a full stage each are the lane address run from the west input
register to lane 7 (about 400 um), the window network across the row and the
candidate queue. The window network's partial ANDs stay in their own half of
the row to keep its stage within one cycle.

False candidates at a unit start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Because absent positions pass, a window with fewer than eight present bytes is
filtered only on the positions it has. In the first beat of a unit with all
lanes present, window j has j+1 present positions. Assume random payload
(every byte value equally likely) and a table in which each bit T[r][p][g] is
set independently with probability d. A window with m present positions is
then a candidate for group g with probability d^m. The expected number of
false candidates in the first beat is

.. math::

   E = G \sum_{m=1}^{8} d^m \approx G \frac{d}{1-d}

for G groups. A group of 16 members with full eight-byte masks and random
bytes sets at most 16 of the 256 rows at each position, which makes d about
1/16 (0.061 with repeated bytes counted once). With G = 32 this gives E = 2.1
false candidates per unit start, against 8 G d^8, or about 6 x 10^-8, for a
beat in the middle of a unit. Short members raise d at their masked-out
positions (d = 1 there), and real payload and signatures are not random. The
figure of 2.1 holds for the random case only.

Each false candidate costs the verify engines eight cycles, and a unit start
therefore costs about 17 engine cycles. The beat after a table write costs the
same. A beat with missing lanes in the middle of a unit costs part of it,
because its windows have fewer present positions.

Throughput condition
~~~~~~~~~~~~~~~~~~~~

The input accepts one beat every cycle while both of these hold on average:

* candidates arrive at most once every eight cycles, because each takes both
  engines for eight cycles, and
* records leave at most once a cycle with ``hit_ready`` high, because the hit
  port gives one record a cycle.

Short-term excess is absorbed by the candidate queue (two entries beyond the
credit loop) and the hit queue. For a unit of N full beats with c true
candidates, the first condition reads 8 (2.1 + c) <= N in the random case.
Units shorter than about 17 beats (136 bytes) thus use up the candidate rate
on their start alone.


Kit update
----------

After the first closure, the block is re-closed by ECO on the updated kit.
The update raises wire capacitance, for which the first closure keeps the
guard band described under Clocking, and it bans some cells of the installed
kit.

===================  ==================  =================
Banned cell          Threshold voltage   Drive
===================  ==================  =================
``INVx1``            R, L and SL         x1
``XOR2``, ``XNOR2``  SL                  xp5, x1 and x2
===================  ==================  =================

The kit has no buffer at drive 1 (its smallest is ``BUFx2``), so no buffer is
banned. Other cells below drive 1 (xp33, xp5 and xp67, the ``HB*xp67`` delay
cells among them), the adders and the cells of the SRAM flavour are not named
and stay allowed. ``flow/lib/kit_update_cells.tcl`` derives the list from the
Liberty cell names, as the buffers and inverters at drive x1 in every
threshold voltage and the SLVT XOR2 and XNOR2 cells. The flow's settings and
the ECO's kit-update script share it.

The first full pass (r15) had 8,101 of its 40,903 instances (19.8%) in
banned cells, almost all ``INVx1`` behind the QN-only scan flops. Replacing
them alone would take more than the 15% of instances that the ECO may change.
The update was announced before the first closure, so synthesis, every
repair, the clock tree and hold fixing leave the banned cells out, and the
frozen database holds none. ``make cell-report`` fails on any banned
instance.

The ECO level, ``amrum_spf_eco``, starts from the first closure's final
database, which stays as the frozen design's RTL and scripts rebuild it.
``make kit-update`` writes the update into the build folder and never into
the repository: the RC settings and a copy of the kit's extraction rules with
the capacitance of M1 to M4 scaled by 1.10 and of M5 to M7 by 1.06 (each
layer's old and new value printed), and the banned list above. ``make
eco-kit`` (``flow/lib/eco_kit.tcl``) then works on the frozen database in a
build folder of its own:

#. extract with the update's rules and time on that extraction at SS and FF,
   reading the constraints again between two readings of each extraction,
   as sign-off does, so that the port budgets count from the mean clock
   arrival on extracted wires;
#. swap every banned instance, an SLVT XOR2 or XNOR2 to its LVT twin in
   place and an ``INVx1`` to the smallest allowed inverter;
#. swap threshold voltages for slew, setup and hold, as the first closure's
   ECO stage does, with 5 ps of setup and hold on the update's extraction;
   where a path from an input port still misses the setup margin, the leaf
   buffer that clocks its capture register may take a slower twin, if every
   load of the leaf is a register's clock pin or a dummy load of the tree,
   the endpoint gains, and the setup slack through the leaf's registers and
   the hold slack at their inputs stay at the margins or where they were.
   This is the only useful skew in the block: the hit output registers
   (``hit_data``) sit on ungated leaves some 75 ps ahead of the mean clock
   arrival from which the port budgets count, while the hit outputs that
   they launch keep over 200 ps of setup at SS;
#. only if a miss or a resized cell is left, repair slew to a quarter below
   the limit, then hold and setup (setup to 15 ps, since the route that
   follows moves every wire), with new cells, timing existing nets on
   the extraction and new ones on the wire-load estimate; place the new and
   resized cells with every other cell locked; remove every wire and route
   the whole design again, globally and in detail, as the route stage does;
   then swap threshold voltages once more, in the same order and with the
   same margins, on the extraction of that route;
#. write the database, netlist, DEF and GDS, and extract and time the result.

Its sign-off configuration gives each corner the update's extraction rules
and names the frozen database as the start of ``[frozen]``, which keeps the
outline, pins, ports and logic. ``make eco-counts`` counts the added,
removed and resized instances against the frozen database and fails at 15%
of its instances or on any banned instance.


Version 2
---------

Version 2 adds the STALL_CYCLES register at word 0x09 and reads 0x02 in the
version field of ID (0x5350_0220). The interface document gives the register
and its behaviour where requests meet. The stall is registered beside the
input stage (``u_stream_in.stall``, from ``in_valid``, the core's view of the
ready register and CTRL.ENABLE), and that one bit is registered again beside
the register unit (``u_regs.stall_seen``) before the 32-bit counter
(``u_regs.stall_cycles``), so no bus crosses the die and the count lags the
ports by three cycles. The word select is decoded with the other selects
(``u_regs.is_stall_cycles``). That makes 35 new flops.

Version 2 is built as a functional ECO on the routed database of
``amrum_spf_eco``, not as a new layout, and is signed off as a third level,
``amrum_spf_v2``, with the limits of ``amrum_spf_eco``. The released RTL,
testbench, model, case generator and scripts stay as they are, so ``make``
still rebuilds the two released levels exactly. The changes are patches under
``eco/``: ``rtl.patch`` for the RTL and ``bench.patch`` for the testbench, the
model and the case generator. ``make v2-sources`` applies them to a copy in
``build/amrum_spf_v2/src``, generates the version-2 cases there and writes the
level's design description (``eco/v2_design.py``), which names the patched
copies and gives every testbench run the folder of the new cases. Every
released case reads ID and expects version 1, so none of them passes on
version 2.

``make v2-synth`` synthesizes the patched RTL once, with the flow's own
synthesis script, settings and ``dont_use`` list, into the reference netlist.
It is the level's synthesized netlist for sign-off. No tool computes a
functional patch, so ``flow/lib/eco_v2.tcl`` carries the difference into the
kit-update level's final database. Each step finds its cells and nets by
query and saves a database:

#. Read the reference netlist and find the new registers, the flops that the
   database lacks. The changed registers are the 32 ``u_regs.read_local``
   bits, whose read word gains the STALL_CYCLES term. Bits 8 and 9 also carry
   the ID change, because synthesis folds the ID constant into their select
   logic and no tie cell drives it. A structural comparison of the two
   syntheses cannot find this list, because ABC maps unchanged modules
   differently in each run, so the script names it. The equiv and rtl checks
   prove every register and so judge whether it is complete.
#. Copy the fan-in cone of each new and changed register from the reference,
   with the reference's register names and new gate names under the prefix
   ``eco_v2_``. Buffers of the reference are left out, and a leaf that the
   database carries on a buffer tree (the core reset, for example) is taken
   from the tree's buffer nearest to the new gate. The gates left without a
   load are removed. Each new flop then takes the nearest free site, within
   20 um of its home beside its unit's registers, where it meets no wire
   that stays: the scan flop's D, SE and SI pins and part of its
   obstruction lie on M2, and a held M2 wire across them is a fault that the
   route cannot mend. The chains and leaves below are built around these
   sites.
#. Make every new flop a scan twin (``SDFHx1``) and insert each unit's new
   flops into the ``clk_core`` chain link nearest them, so that the chain
   grows by their number, and write the new chain listing.
#. Give the new flops clock leaves of their own, built as the tree's leaves
   are (a leaf buffer at the centre of at most 20 sinks within 24 um), hung
   on the branch net that feeds the unit's released leaf nearest the centre
   of its new flops, behind copies of that leaf's delay cells, one pattern
   for all of the unit's new leaves so that they arrive together. Hanging
   them on existing leaves would take clock-pin slew past its limit and would
   change the frozen tree's sinks.
#. Place the new cells with every released cell locked, and check clock
   insertion, skew and clock-pin slew on the kit update's RC before any
   route. Held wires and the new cells' shapes are both fixed for the route,
   so the router cannot mend a fault between them. A new cell fails when its
   pins or obstructions come closer to a held wire than the layer's spacing
   (end-to-end spacing along the wire, plain spacing across it), or lie
   corner to corner with one, overlapping in neither direction, less than
   the kit's corner-to-corner spacing of 0.020 um on M2 and M3 apart in
   both directions. An ECO
   gate (the ``eco_v2_`` prefix) also fails when one of its signal pins
   keeps too few M2 landings: a landing is an M2 track across the M1 pin
   with room for the kit's minimum M2 patch and the end-to-end spacing to
   any held M2 on that track, and a pin needs two of them and at least half
   of its own, or all when it has fewer than two. A pin also needs one free
   on-grid access point, where an M2 track and an M3 track cross it, if it
   has any: the router prefers those points and does not weigh held wires
   in choosing them. Round by round, each
   failing cell moves to the nearest free site within 20 um where it passes
   both, and is legalized with every other cell locked; a cell with no such
   site is legalized again with placement blockages over the wires that it
   meets, which are removed at the end. A leaf wider than 24 um once placed
   stops the ECO. The ECO's gates (the ``eco_v2_`` prefix, without the
   clock leaves' cells) carry six sites of placement padding on each side in
   every legalization: the cones' centroids all lie in the register unit,
   and packed there the gates left the route of the changed nets with M2
   end-of-line and short markers at their pin access that it could not
   clear among the held wires.
#. Repair slew, hold and setup on the incremental global route in the order
   of the kit-update ECO, renaming every cell and net that the repair adds
   with the ``eco_v2_`` prefix, and keep the new and moved cells clear of
   held wires in the same way. The new registers of paths still short of
   setup then take faster threshold-voltage twins, which keep their outline
   and pins, where the endpoint gains and hold keeps its margin. The repair runs in a session of its own from
   the placed database, since in the session that placed the cells it
   stopped with EST-0104.

``flow/lib/eco_v2_route.tcl`` then routes only the nets of new or changed
cells. The router otherwise also moves neighbours and clock trunks, and it
stopped with DRT-1231 on untouched pins in an earlier ECO trial. The route
runs in scratch sessions read from the DEF, cut to the region of the changed
nets' guides, in which every other net's wires are obstructions of the same
layers and boxes and its cell pins are disconnected. Each held net's boxes
are first merged per layer, so that a segment's end inside its own via or
next segment does not read to the router as a line end with a keep-out that
the real metal does not have. Held as special wiring
instead, the routed wires kept the plain spacing to them but not the corner
spacing (M2.S.6 and M3.S.6 in a trial). A first session checks that no held
wire comes too close to a new cell and that every signal pin of the new
cells, of the cells on the changed nets and of the cells beside the new ones
has an access point; a second routes, on a fixed twelve threads, and writes
its markers every fourth iteration. The route ends after 20 iterations, and
the routed nets' wiring is joined back into the patched design, markers and
all, and saved (``eco_6_route.odb``). Markers left are mended in up to three
rounds (``flow/lib/eco_v2_mend.tcl``): the ECO gates at each marker move to
the nearest free site within 20 um, away from their old place, where they
meet no wire that stays, keep the landing rules above and, where such a
site lies within reach, have every M2 landing of every pin free. The wires
of their nets and of the changed nets named at the marker are removed, the
incremental global route gives those nets guides, and the two scratch
sessions route them alone with every other net held, the first route's
nets too. A marker that names no changed net, more than ten markers, or a
gate with no free site stops the stage. The held nets' wiring is then
compared with the start's, and each routed net's with the scratch route
that routed it last. The stage then fills the rows, writes the routed
database and its DEF (``eco_6_routed``), and extracts them with the kit
update's rules.

``flow/lib/eco_v2_timing.tcl`` (``make v2-timing``) repairs what the route
leaves short on that extraction. The repair on the global route's estimate
cannot see the coupling of the new wires and the routed loads of released
nets: in run r31 the routed database missed setup at SS by 22.0 ps on the
register unit's released paths from ``u_regs.state[0]`` and by 19.8 ps on
the new counter's saturation paths. The stage repairs by threshold-voltage
swaps alone. A twin keeps the outline, the pin shapes and the wires, so no
cell moves, no net is routed again and the routed extraction stays the
timing's. Each endpoint below 3 ps of setup has its worst path, over every
path group, walked from the launch side, so that a cell shared by many
failing paths is tried first. A new register is tried first where it
launches the path and last where it captures it; a released register is
left out. A swap stays if it raises the
endpoint's slack, keeps the endpoint's hold slack at 1 ps and keeps the
design's worst setup and hold slack at their floors. Hold misses left then
take slower twins. The stage lists its swaps, saves ``eco_7_timing.odb``,
writes the final database, netlist, DEF and GDS, and extracts the final
database again with the kit update's rules.

``signoff/amrum_spf_v2.toml`` includes the version-2 limits, gives every
corner the kit update's extraction rules, and names the kit-update level's
final database as the start of ``[frozen]``. It keeps the outline, pins, pin
order, ports, placement and clock tree, except for the ECO's own cells (the
``eco_v2_`` prefix and the new registers' names) and the gates that the ECO
removes, so it shows that no other cell moved and no other clock connection
changed.


Checks
------

Besides the testbench and the ``signoff`` command, the project has its own
checks for what ``signoff`` does not measure. Each reports its progress as
it runs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What it holds
   * - ``scripts/scan_shift_sim`` (``make scan-sim``)
     - Shifts a pseudo-random pattern through every chain of a stitched
       database (the final one unless ``SCAN_DATABASE`` names another) and
       checks each chain's length and inversion at ``scan_out``. It then
       shifts 32 cycles more and reads every flop after each, so that each
       flop's 32 states must equal the 32-bit window of the pattern that its
       listed place gives; the windows of a chain's places are checked to
       differ, so the listing's order is proved for the simulated netlist.
   * - ``scripts/reset_sim`` (``make reset-sim``)
     - Runs the RTL in Icarus from unknown flops and fails if ``in_ready``,
       ``hit_valid``, ``reg_ack`` or ``scan_out`` is unknown after its reset.
   * - ``scripts/reset_sim --skew`` (``make reset-skew-sim``)
     - Runs the testbench's two core reset cases in Verilator on one RTL copy
       for each synchronizer instance of ``rst_core_n`` (now
       ``u_core_reset_sync`` alone), in which that instance takes the pin one
       ``clk_core`` edge late, and fails if a beat or
       record changes hands at a port at an edge where the logic behind it
       does not take or give it, or the other way round (Resets and modes).
   * - ``scripts/clock_report.tcl`` (``make clock-report``)
     - Measures ``clk_core`` insertion and skew at SS, TT and FF on the
       routed database's extraction, and the worst register clock-pin slew
       of each clock. It fails above 350 ps of insertion or 80 ps of skew,
       and reports the first closure targets (340 ps, 72 ps and 54 ps of
       clock-pin slew at TT) beside. The clock-pin slew limit itself is held
       by the ``signoff`` clocks check.
   * - ``scripts/check_floorplan.tcl`` (``make check-floorplan``)
     - Holds the placed database and the flow settings to the floorplan and
       scan targets: outline 2:1 within 0.5%, utilization at the floorplan
       52% within 1.5 points, macro count and orientation, keep-outs, pin
       sides, routing layers and the eight chains. It reports placed and
       routed utilization beside.
   * - ``scripts/cell_report.tcl`` (``make cell-report``)
     - Counts the standard cells by threshold voltage and fails above 25%
       SLVT or on any instance of a cell that the kit update bans.
   * - ``scripts/shift_macro_fanout.tcl`` (``make shift-fanout``)
     - Follows every macro output through the logic and fails if it reaches
       anything but a scan flop's data input, a clock gate enable or a macro
       input.
   * - ``flow/lib/whatif_timing.tcl`` (``make whatif``)
     - Extracts a routed database with the kit update's scaled rules, times
       setup at SS and runs the clock report at SS, TT and FF on that
       extraction. It fails when setup, insertion, skew or clock-pin slew at
       TT misses the specification's limit, and reports the first closure
       targets beside.

   * - ``scripts/eco_counts.tcl`` (``make eco-counts``)
     - Compares the ECO level's database with the frozen one, instance by
       instance, fill and taps aside, and fails when the added, removed and
       resized instances reach 15% of the frozen count, or on any instance
       of a banned cell.
   * - ``make eco-clock-report``, ``make eco-scan-sim``
     - The clock report on the ECO level's database and its kit-update
       extraction, and the scan shift through every chain of that database.
   * - ``make v2-eco-counts``
     - Compares version 2's database with the kit-update level's, and fails
       when the added, removed and resized instances reach 2% of the start's
       count, on any banned instance, or when a net whose wiring changed is
       not a net of a new or changed cell (``scripts/rerouted_nets.tcl``).
   * - ``make v2-clock-report``, ``make v2-scan-sim``, ``make v2-cell-report``,
       ``make v2-reset-sim``, ``make v2-reset-skew-sim``
     - The clock report on version 2's database and extraction, the scan
       shift through every chain with the listing that the ECO writes (every
       scan flop of the netlist listed), the cell report, and the reset
       simulation and reset skew test of the patched RTL and testbench.
   * - ``tests/corner_spacing_test.tcl`` (``make v2-clearance-test``)
     - Builds a block with one scan flop and one M2 wire beside the flop's
       highest M2 shape, at nine placements, and fails unless the check
       that keeps version 2's new cells clear of held wires finds a
       conflict exactly where the kit's plain, end-to-end or
       corner-to-corner spacing is broken. It needs no database.

``make signoff`` first builds the databases of all three levels. It then
runs the ``signoff`` command on ``amrum_spf`` and on ``amrum_spf_eco`` side
by side, each with its checks of the table beside it, and on
``amrum_spf_v2`` with its own checks once the first level's run has ended,
so that no more than two whole runs share the machine. Where version 2's
database cannot be built, the first two levels are still signed off,
version 2 gets no sign-off run, and ``make signoff`` fails and says so. CI runs
``check-floorplan`` on the placed design, the early sign-off of every level
(version 2's on its reference netlist), version 2's lock, design and
testbench checks on its patched copies, the reset skew test of both
versions, and the clearance test.
