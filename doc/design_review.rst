Amrum-SPF design review
=======================

Before design work started, the architecture of Amrum-SPF was reviewed against
the requirements by readers who had no part in it. They worked concrete cases
through it and reported only faults they could show, each with its failing
case. The architecture was then fixed. The table gives each finding, its
severity, the fix or the reason for none, and the testbench run or flow run
that covers it. Testbench runs are named by their plusargs. Any later change
to the architecture is reviewed in the same way and added here. Findings R14
to R18 come from the first full pass (run r15), and R19 to R21 from the review
of the revised closure and ECO flow against the budgets. After release 1.0, a
faster speed grade by timing ECO was read against the budgets (R22 to R25) and
is not planned, and version 2, the functional ECO that adds STALL_CYCLES, was
reviewed before its scripts were written (R26 to R30).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Units of 64 bytes with one candidate each. An end-of-unit record took
       a ninth verify cycle per unit, and a beat with two candidates took two
       extractor cycles. Throughput fell to 7.1 to 7.5 bytes a cycle.
     - high
     - No end-of-unit record. The candidate queue holds only beats with
       candidates, and the extractor hands over one candidate every eight
       cycles, back to back across entries.
     - ``+test=workload`` (``scan_bytes_per_cycle`` at least 7.9)
   * - R2
     - ``hit_ready`` low, or 16 hits from one candidate. The compare stage
       wrote two records a cycle into a full hit queue and dropped records.
     - high
     - A row pair is issued only when the hit queue has room for it and for
       every pair in flight. Nothing stalls between a macro read and its
       capture.
     - ``+test=flood``, overflow assertions in every run
   * - R3
     - ``rst_core_n`` falls just after an edge. ``in_ready`` and
       ``hit_valid`` stayed high for one to three edges, and a stale
       ``reg_ack`` could answer the first request after ``rst_reg_n``.
     - high
     - Reset synchronizers with asynchronous clear, off the chains (assertion
       later synchronized as well, R12).
       ``in_ready``, ``hit_valid`` and ``reg_ack`` gated by a synchronizer
       output of their own domain (``in_ready`` and ``hit_valid`` by the core
       synchronizer that also resets the logic behind them, so that the pin
       is sampled once). No ``reg_ack`` once the
       register port sees the
       core reset, and no new request until the core's acknowledge has
       fallen. No read side effects.
     - ``+test=core_reset +seed=1``, ``+test=core_reset +seed=2``,
       ``+test=reg_reset``, ``make reset-sim``, ``make reset-skew-sim``
   * - R4
     - The table row draws about 76 mW in 27,000 um2. With alternating bumps
       on a 50 um array, each rail had one bump per 5,000 um2 and the drop
       reached 3 to 7%.
     - high
     - Grid sized for the table row, fed from bumps 40 um apart on each rail,
       modelled as 16 um pads on the M9 straps.
     - Early IR run on the power grid (``make ir-early``), ``signoff`` IR
       check
   * - R5
     - A driver puts position p's vector in row bits 32p+31..32p, but the
       macro layout was bit g*8+p. Group bits landed on other groups and hits
       were missed.
     - medium
     - ROW_DATA word p is position p's match vector. The lane wrapper
       permutes it to macro bit g*8+p by wiring.
     - ``+test=registers``
   * - R6
     - Read-modify-write of a row. A lane read refreshed only one channel's
       staging, and the following write gave six lanes stale words.
     - medium
     - ROW_DATA is write staging, written alike in every channel, and every
       write command takes all words. Reads return in ROW_RESULT.
     - ``+test=registers``
   * - R7
     - A sub-pattern loaded while a unit is open. The carry still held the
       old rows' bits for earlier bytes, and its first hit was missed.
     - medium
     - A table write sets the carry registers to all ones.
     - ``+test=table_load``
   * - R8
     - Sub-pattern "abc" with mask 0xE0 in the middle of a unit. Masked-out
       positions set no table bit, and the prefilter rejected a window that
       the exact check accepts.
     - medium
     - A position outside a member's mask sets its group's bit in all 256
       rows. Absent positions pass, at a cost of about two false candidates
       per unit start.
     - ``+test=boundaries``
   * - R9
     - Staging registers beside ``wd_in`` need about 50 ps of hold at every
       corner, about 2,500 hold buffers per channel.
     - medium
     - Multicycle of ``-setup 2`` and ``-hold 2`` on staging to ``wd_in``,
       backed by assertions in ``spf_table_lane`` and ``spf_verify`` that the
       staging never changes within two cycles of a write strobe.
     - The assertions in every testbench run, hold repair after the clock
       tree
   * - R10
     - The kit update adds 6 to 10% wire capacitance, enough to push a
       345 ps tree past 350 ps, and drive-1 inverters may be 11 to 12% of all
       instances, leaving little of the ECO's 15%.
     - medium
     - First closure at insertion of at most 340 ps and setup slack of at
       least 15 ps at SS, with the installed kit's cells. The banned instances
       are counted in the first full pass to know the ECO's size before
       closure.
     - ``make clock-report`` at first closure, ``scripts/cell_report.tcl``
       (banned instances) in the first full pass
   * - R11
     - FLOOD_LIMIT of 2. Unit A (context 5) has candidates at offsets 24 and
       320 and none in its last beat, and unit B (context 5) has one at 480.
       A counter in the extractor sees only queue entries, which carry no
       unit bounds, so it counts one unit of three and sets FLOOD. A unit
       without candidates never sets LAST_UNIT_CANDIDATES to 0.
     - high
     - Already met by the design. Candidates are counted per accepted beat in
       the count stage of ``spf_cand_queue``, before beats without candidates
       are dropped, and every count carries ``in_sop`` and ``in_eop`` to
       ``spf_regs``.
     - ``+test=flood``, phase with two units of one context and a unit
       without candidates
   * - R12
     - ``rst_core_n`` alone falls mid-cycle while ``hit_valid`` is high. An
       asynchronously cleared synchronizer dropped ``hit_valid`` (and
       ``in_ready``) at once, possibly inside the setup window of a neighbour
       that is not in reset. Static timing does not see it, because the reset
       pins carry only a maximum delay.
     - high
     - Both edges of each reset pin pass the two-flop synchronizer, so the
       port gates and the synchronous resets act from clock edges only. A
       minimum reset pulse of 15 ns (three ``clk_reg`` cycles) lets every
       synchronizer, including the register port's view of the core reset,
       see it.
     - Bench assertion in every run that ``in_ready``, ``hit_valid`` and
       ``reg_ack`` change only at an edge of their clock, ``+test=core_reset
       +seed=1``, ``+test=core_reset +seed=2``, ``+test=reg_reset``
   * - R13
     - Row 0x41 of lane 3 is read with ENABLE at 0, then ENABLE is set and
       traffic resumes before ROW_RESULT is read. Every beat reloads the
       lane's capture registers, so each word came from a row chosen by
       payload bytes and the table looked corrupt.
     - medium
     - ROW_RESULT holds the row from a read command until CTRL is written
       with ENABLE set, the next row command or a core reset, and reads 0
       otherwise.
     - ``+test=registers``, phase that reads ROW_RESULT after scanning, after
       a write command and after a core reset
   * - R14
     - The first full pass (r15) holds 8,101 of its 40,903 instances (19.8%)
       in cells that the kit update bans, nearly all ``INVx1`` behind the
       QN-only scan flops. Replacing them alone would change more than the
       15% of instances that the ECO may change.
     - high
     - The update was announced before the first closure, so synthesis,
       every repair, the clock tree and hold fixing leave the named cells
       out. The list is derived once from the Liberty cell names and shared
       by the flow and the ECO. The frozen database holds no banned instance.
     - ``make cell-report`` on the final database of r20 (0 banned
       instances), the ECO's count of changed instances (under 15%)
   * - R15
     - Shift mode. ``rst_core_n`` carried the 3 ns shift input budget into
       the ``clk_reg`` synchronizer in ``u_reg_port``, which is bounded at
       0.909 ns as a crossing. Setup missed by 2.5 ns, and hold missed by
       20.9 ps at the first stages of the synchronizers.
     - high
     - Both reset pins are held inactive by case analysis in
       ``scan_shift``, because the tester keeps them static while shifting
       and ``scan_mode`` bypasses the synchronizers. Their maximum delay
       applies in ``func`` only.
     - Whole ``signoff`` run, ``slack`` and ``crossings`` in ``scan_shift``.
       On the database of r17, ``slack`` passes 36 of its 37 items with both
       shift-mode misses gone, and ``crossings`` passes 8 of 8.
   * - R16
     - In r15, 1,077 pins exceed the 320 ps slew limit at SS. No stage after
       placement repaired design rules, and a routed-database ECO that
       rerouted its neighbours' nets took 1 h 27 min. The kit update adds 6
       to 10% capacitance on top.
     - medium
     - Slew, capacitance and fanout are repaired after the clock tree and at
       global route on that stage's parasitics at the slow corner, with a
       10% slew and capacitance margin, and 20% on slew at global route,
       where r20's extraction read a wire-dominated net 21% above its
       global-route estimate. The routed-database ECO is left only the last
       few, which it repairs by threshold-voltage swaps where it can, since
       a swap moves no wire. On r21 the routed database has no slew miss.
     - ``signoff`` electrical check at every corner, on ``amrum_spf`` and
       ``amrum_spf_eco``
   * - R17
     - In r15 the DRC deck reports 610 markers (M6.W.2, V7.M7.EN.1) at the
       grid's M5-to-M8 via stacks in 137 of 684 windows, and the count over
       the whole die is larger.
     - medium
     - The M6 and M7 landings of every stack are drawn within the deck's
       widths and enclosures, as straps or limited cut arrays.
     - ``signoff`` drc check over the whole die
   * - R18
     - The ``signoff`` rtl check finds 42 registers of the candidate queue's
       two-dimensional count arrays that differ or have no partner, and 106
       undecided, while gatesim and equiv pass. Either the netlist differs
       from the RTL or synthesis lost the register names.
     - medium
     - Synthesis keeps the flop names. The RTL is changed only if the report
       then shows a real difference.
     - ``signoff`` rtl check
   * - R19
     - The die of r15 is 359.154 x 181.710 um, or 1.977:1 instead of 2:1.
       The 52% utilization held only for the synthesized area, and routed
       utilization was 53.3%, which the specification did not state.
     - medium
     - The die is exactly 2:1 around a core at 52% of the synthesized cells
       (flops counted as their scan twins) and the macros, 361.800 x 180.900
       um. Routed utilization is reported beside the floorplan figure.
     - ``make check-floorplan`` (outline 2:1 within 0.5%, utilization at the
       floorplan 52% within 1.5 points), goal on ``die_area_um2``
   * - R20
     - A flat setup guard of 15 ps. The lane address run is about 400 um of
       M3 with a buffer every 100 um, and about 150 ps of it scales with
       wire capacitance. Under the kit update it loses 16 to 23 ps, so it
       misses as soon as the ECO starts.
     - medium
     - Setup repair keeps 30 ps. Before freezing, the first closure is timed
       again with the kit update's scaled extraction rules, where setup,
       insertion, skew and clock-pin slew must meet the specification or
       miss only by what the ECO repairs with a few hundred instances.
     - What-if timing run (``make whatif``) on r19's routed database,
       recorded in ``runs/r19_first_closure.rst``, and on r20's final
       database, recorded in ``runs/r20_closure.rst``. The ECO stage keeps
       15 ps of setup on the kit update's own extraction.
   * - R21
     - Clock-pin slew had no guard band. r15 reaches 61.3 ps against the
       60 ps limit at TT, and leaf nets with stubs on M1 to M4 gain another
       3 to 5% under the kit update.
     - medium
     - Leaves are built to at most 54 ps at TT and checked again with the
       scaled extraction. Each leaf buffer stands at the centre of its
       registers, with the tree's dummy loads beside it (r19's misses came
       from leaves up to 80 um away).
     - ``signoff`` clocks check on ``amrum_spf`` and ``amrum_spf_eco``,
       ``make clock-report`` (clock-pin slew at TT), the what-if run
   * - R22
     - A speed grade of 1.2 GHz (833 ps) by timing ECO on the released
       layout. The window network's worst endpoint
       (``u_window_and.cand_window_any[4]``, 20 stages) has +7.2 ps at 909 ps
       on the kit update's extraction, after the released ECO's swaps were
       already asked for 15 ps there, so it misses by about 69 ps.
     - high
     - No speed grade by ECO alone. A faster grade needs the window network
       rebalanced within its five cycles and a new closure of every level.
     - Not planned.
   * - R23
     - At 833 ps, ``hit_ready`` keeps its 480 ps input delay and leaves
       326 ps for the select that fans out to the 64 ``hit_data`` load
       enables. That path took about 391 ps in r15, where it was the worst.
     - high
     - A faster grade needs the hit output's load taken by a clock gate or
       a register, which is an RTL change.
     - Not planned.
   * - R24
     - A resized cell changes width and pins, so it is routed again like a
       new cell. The released ECO route rerouted neighbours over the whole
       die and stopped twice with DRT-1231 on untouched pins.
     - medium
     - Only the changed nets are routed, with every other wire held.
     - Carried into version 2 (R28).
   * - R25
     - The testbench runs the workload at the design's 0.909 ns unless
       ``+period_ns`` is given, so the power check of a faster level would
       use the wrong period.
     - medium
     - A faster level sets its power workload's period.
     - Not planned.
   * - R26
     - Every released case reads ID with a full mask and expects
       0x5350_0120, and the registers case writes word 0x09 and expects 0.
       On the patched RTL all ten testbench runs fail at their first ID
       read, so the testbench, gate simulation and mutants fail.
     - high
     - The patches under ``eco/`` cover the model and the case generator
       too. make regenerates the cases into the version-2 copy, and the
       level's design description names them.
     - Version-2 testbench runs (``make ci-bench-v2``), gate simulation and
       mutants in ``amrum_spf_v2``'s whole run. The released testbench was
       seen to fail all ten runs on the patched RTL.
   * - R27
     - Synthesis folds the ID constant into the read-select logic of
       ``read_local[8]`` and ``read_local[9]``, so no tie cell drives it. A
       script that changes tie connections leaves ID at 0x5350_0120, and
       the rtl check fails on those registers.
     - high
     - The cones of ``read_local[8]`` and ``read_local[9]`` are copied from
       the reference synthesis, like every ``read_local`` bit that gains
       the STALL_CYCLES term.
     - ``signoff`` rtl and equiv checks on ``amrum_spf_v2``, and the ID read
       in every version-2 testbench run and its gate simulation.
   * - R28
     - Routing only the changed cells' nets stopped with DRT-1231 at an
       untouched flop's pin (r17). The released ECO route then rerouted
       neighbours (3,304 nets, 1 h 27 min, 29.6 GB in r17) and still
       stopped twice in r20.
     - high
     - Slew, hold and setup are repaired on the incremental global route
       first. One detailed route then takes the changed nets alone, in a
       scratch session from the DEF in which every other net's wires are
       obstructions, and the new wiring is joined back. The placement keeps
       new cells clear of held wires and keeps two free M2 landings and a
       free on-grid access point at each pin of the ECO's gates, and pin
       access of the new cells and their
       neighbours is checked before the route. The route ends after 20
       iterations, and a mend round moves the ECO gates at the markers
       left to free sites and routes their nets again with every other net
       held.
     - The ECO's count of rerouted nets (``make v2-eco-counts``), and the
       routing and drc checks of ``amrum_spf_v2``. The held route did not
       converge in runs r23 to r30 or in release 1.1 (1 marker after 64
       iterations); with the mend it does (r31 and r32: one gate moved, 0
       markers). The routed database missed setup at SS by 22.0 ps (r31);
       the timing stage's threshold-voltage swaps, which move no wire, took
       it to +3.2 ps (r32), and the sign-off run of ``amrum_spf_v2`` in r32
       gave SIGNOFF PASS.
   * - R29
     - About 34 new flops have no clock leaf. Hung on the nearest leaf, they
       would give it about 52 sinks and pass the 60 ps clock-pin slew limit
       at TT.
     - medium
     - The new flops get leaves of their own (at most 20 sinks within
       24 um), fed from the branch that drives the register unit's leaves.
       Clock figures are checked on the kit update's extraction before the
       route.
     - ``make v2-clock-report`` and the ``signoff`` clocks check on
       ``amrum_spf_v2``.
   * - R30
     - Three whole sign-off runs side by side (about 18 GB each), or the ECO
       route (about 29 GB) beside two, exceed the 47 GB machine. The
       out-of-memory killer already stopped one sign-off run in r21.
     - medium
     - ``make signoff`` builds all three databases first and runs at most
       two whole sign-off runs at a time. A release run takes about four
       and a half hours.
     - Release 1.1's record: 4 h 13 min with nothing else on the machine,
       the two whole runs side by side; version 2 had no database, so its
       run did not follow.
