# Amrum-SPF

Amrum-SPF is the signature prefilter engine of a network security gateway
processor. It scans reassembled payload at eight bytes per 1.1 GHz cycle,
looks each byte up in eight copies of a 256-row match table, flags every
(window, group) pair that passes the lossy prefilter, checks the sixteen
sub-patterns of each flagged group exactly against the window, and returns
one 64-bit record for every exact hit. It is built in ASAP7 with eight
fakeram7_256x256 table macros and two fakeram_256x128 fragment banks.

<img src="runs/r21_final.png" alt="Final database of release 1.0 and r21" width="600">

The picture is the final database of release 1.0 at commit 70fd01e (`make
picture`; byte for byte the picture of run r21, whose layout the release
repeats exactly): cells in
grey, signal wires on M3 to M7 in colour and the macros in yellow. The table
row runs along the north edge in lane order, with the capture and staging
registers in the channels between facing macros. The fragment banks stand in
the south-east corner with the hit queue beside the hit pins, and the logic
band lies below the row.

The block has two released sign-off levels: `amrum_spf`, the first closure
on the installed kit, and `amrum_spf_eco`, the same layout re-closed by ECO on
the updated kit (banned cells, wire capacitance raised by 10% on M1 to M4 and
6% on M5 to M7). A third level, `amrum_spf_v2`, is version 2 of the block
(the STALL_CYCLES register at word 0x09 and ID 0x5350_0220), built as a
functional ECO on the released layout of `amrum_spf_eco`. Only SIGNOFF PASS
from the `signoff` command counts as signed off.

**Status: the RTL changed at commit 71e9193; on it all three levels are
signed off in run r37 (SIGNOFF PASS amrum_spf, amrum_spf_eco and
amrum_spf_v2), built by make in one chain from an empty build folder, none
of them yet in a release run.** Since that commit `rst_core_n` has one
synchronizer, whose output gates `in_ready` and `hit_valid` as well as
resetting the logic behind them, so that both go into reset at the same
edge (specification, Resets and modes); before it, the port gates had
synchronizers of their own. Run r37 (`runs/r37_rebuild_and_v2_corner_spacing.rst`)
built the first level and the kit-update ECO at commit 913ee93 and version
2 at commit 53f7d10, whose version-2 placement and access check keep the
kit's corner-to-corner spacing between new cells and held wires. The first
level: setup +3.4 ps and hold +6.9 ps (28 checks passed). The kit-update
level, by three threshold-voltage swaps, one of them the clock leaf buffer
of nine `hit_data` registers, and no new cell or wire: setup +6.8 ps, hold
+6.3 ps (29 passed). Version 2: 543 instances changed (1.27%), its 678
changed nets routed with no marker, 13 threshold-voltage swaps for setup
(seven of them new `stall_cycles` registers); setup +3.3 ps and hold
+1.8 ps, routing and DRC clean (29 passed). The three levels' figures are
the rows of `runs/signoff.csv`. The project's checks of all three passed
except one guard of the first closure, its own target and not a limit: the
kit update's what-if on the first level misses setup by 1.9 ps at SS (guard
+15 ps), on `u_hit_queue.hit_data[50]` from `hit_ready`. The kit-update
level's clock insertion at SS (343.4 ps) misses the 340 ps guard, with the
350 ps limit met. On this machine the first level's route and ECO came out
different from runs r34 and r35 of the same inputs (seven route iterations
instead of five, 117 changed cells in the ECO stage instead of 140), so
r37's databases are not r35's and r36's; why is not known. Runs r35 and r36
signed off the first two levels on that earlier build, and r36's version 2
failed sign-off on one M2 corner-to-corner spacing marker between a held net
and a new register, a placement that the clearance check now rejects; r37
did not reproduce r36's layout, so that it clears that marker itself is not
shown.

Release 1.1, `make signoff RELEASE=1` in a clean clone of 7524c74 beside the
locked limits, with an empty build folder and nothing else on the machine,
built every stage of all three levels from synthesis, with no step outside
make, in 4 h 13 min. It gave **SIGNOFF PASS amrum_spf** (29 checks passed,
the lock check among them) and **SIGNOFF PASS amrum_spf_eco** (30 passed),
each within 2% of the record in `runs/signoff.csv` (r21's), and the project's
own checks of both levels passed in the same run. Every figure equals release
1.0's (commit 70fd01e). The kit-update ECO changed no instance: the frozen
database already keeps the banned cells out and meets every limit on the
update's extraction (setup +7.2 ps at SS). In the same run, version 2's held
route left one marker after 64 iterations, so the level got no database and
no sign-off run; run r32 (commit 708bb05) later built and signed it off
outside a release run. `runs/release_1_1.rst` gives what was run and what was
not; `runs/release_1_0.rst` is release 1.0's record.

**Version 2 (`amrum_spf_v2`): signed off in run r37 (SIGNOFF PASS) on the present RTL, and earlier in run r32 on the RTL before commit 1e04bb6; not yet in a release run.** The figures in this paragraph and in the version-2 table below are r32's, on the earlier RTL; r37's are in the status above and in its record. Its RTL, testbench, model and
case changes are patches under `eco/`, and its bench passes on the patched
copies (10 runs; mutants 29 of 30 and 18 of 20 caught, coverage 100% of
lines and 99.5% of branches). The ECO script carries it into the kit-update
level's routed database (482 instances added, 87 removed and 1 resized of
42,567, 1.34%; clock insertion and skew as released). The route of its 707
changed nets with every other net held ends after 20 iterations, and a mend
round moves the ECO gates at the markers left and routes their nets again
(0 markers, no held net changed). The routed database missed setup at SS by
22.0 ps on the kit update's extraction (r31), so a timing stage now swaps
threshold-voltage twins on the routed database, which moves no cell and no
wire: one released inverter, 18 new gates and one new register (r32). Setup
is then +3.2 ps at SS and hold +1.7 ps at FF. Run r32 (commits 6157e4f to
708bb05) built the level by make from release 1.1's repaired database and
signed it off with the project's checks beside; the level has not yet been
through a release run from an empty build folder. The records
`runs/r22_v2_eco.rst` to `runs/r32_v2_timing_swaps.rst` give what ran and
what did not. A rebuild of the released levels on another machine (r24)
routed the first level in five iterations instead of seven, with the
kit-update level's setup at SS of +16.5 ps instead of +7.2 ps; the next
rebuilds (r26, release 1.1) repeated release 1.0's route and figures, and the
cause of r24's difference is not known.

## Targets and results

Figures are from release 1.0 (commit 70fd01e), and release 1.1 (commit 7524c74) gave the same, both on the RTL before commit 1e04bb6 (the figures of runs r33 to r37 on later RTL are in their records; r37's sign-off figures of all three levels are in `runs/signoff.csv`): the whole sign-off runs of
both levels under the release bars and the project's checks that it ran on
the same databases. Every figure equals r21's (stages at 6077226, sign-off at
8683181), whose record the release was compared with. The guard band is the first closure's
own target for the kit update, not a limit.

| Target | Limit (guard band) | `amrum_spf` | `amrum_spf_eco` (kit update) |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), setup | 909 ps, WNS >= 0 (+15 ps at the first level) | WNS +24.5 ps, TNS 0 (functional mode); +125.1 ps at TT, +171.1 ps at FF | +7.2 ps at SS, +122.6 ps at TT, +169.1 ps at FF |
| Scan shift mode | 10 ns | setup +292.7 ps at SS (reset pins held inactive by case analysis) | +276.8 ps at SS |
| Hold | >= 0 | +12.5 ps at SS, +9.6 ps at TT, +5.7 ps at FF, in both modes | +13.5 / +10.5 / +6.9 ps |
| Core clock insertion, extracted | <= 350 ps (340 ps) | 332.1 ps at SS, 251.1 ps at TT, 211.6 ps at FF | 336.1 / 254.5 / 214.9 ps |
| Core clock skew, SRAM clock pins included, extracted | <= 80 ps (72 ps) | 71.5 ps at SS, 41.1 ps at TT, 27.9 ps at FF | 70.3 / 40.4 / 28.6 ps |
| Clock-pin slew at TT | <= 60 ps (54 ps) | 44.4 ps (`u_cand_queue.g_entry[0].entry[333]`); SRAM clock pins 20.5 ps | 47.0 ps |
| Signal slew, capacitance, fanout | <= 320 ps | no pin over at any corner (electrical check) | no pin over |
| What-if on the kit update's extraction | setup >= 0 (+15 ps) | setup +7.2 ps at SS (`u_window_and.cand_window_any[4]`, 20 stages; guard missed at this one endpoint) | the ECO level itself |
| ECO changes | < 15% of instances, 0 banned | | 0 added, 0 removed, 0 resized of 42,567; 0 nets rerouted; 0 banned |
| Static IR drop per rail | <= 2% | 1.15% (7.24 mV) at SS, worst rail | 1.15% |
| Power | | 120.34 mW at SS on the workload | 120.40 mW |
| SLVT share of cells | <= 25% | 8.0% (3,419 of 42,557) | same cells |
| Instances that the kit update bans | 0 | 0 of 42,557 | 0 |
| Outline | 2:1, die area 64,600 to 65,900 um2 | die 361.800 x 180.900 um (65,450 um2), core 357.480 x 176.580 um | kept |
| Utilization | 52% at the floorplan | 52.0% at the floorplan (synthesized cells as scan twins and macros 32,804 um2), 53.5% routed | kept |
| Cells | about 42,000 at synthesis (84,000 setting) | 40,415 at synthesis, 42,557 routed | 42,557 |
| Signal layers | M1 to M7 | M2 to M7 used, M8 and M9 supplies only | kept |
| Detailed routing | no marker | 0 markers after 7 iterations (19,415, 3,044, 2,217, 99, 5, 5, 0); the ECO stage kept these wires | no route |
| DRC (sign-off deck) | clean | clean (0 markers beyond the rules that stock blocks break) | clean |
| LVS | clean | clean | clean |
| RTL against the final netlist | equal | rtl check passes (6 of 6 items) | passes |
| Throughput (`bench_scan_bytes_per_cycle`) | >= 7.9 | 8.0 (`scan_gbps` 70.4) | 8.0 |
| Mutants caught | 85% of all, 70% of control | 96.7% of all, 90% of control | same |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | same |
| Scan shift through every chain | all 8 | all 8 shift with the listed length and inversion | all 8 |
| Reset simulation, four-state | no unknown control output | pass | RTL as frozen |

Version 2 (`amrum_spf_v2`) has the limits of `amrum_spf_eco`. Its figures
come from release 1.1's run up to the repair (commit 7524c74), then run r32's
route, mend and timing stages on that database (commits 6157e4f and 24c83ff)
and its sign-off run with the project's checks (commit 708bb05).

| Target | Limit or plan target | `amrum_spf_v2` (r32) |
|---|---|---|
| ID and STALL_CYCLES | as the interface document | bench passes on the patched RTL (10 runs) |
| Mutants caught | 85% of all, 70% of control | 29 of 30, 18 of 20 (the release's three survivors; 19 more mutants of the new logic, made by hand, all caught) |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches |
| Size of the change | under 2% of 42,567 instances | 482 added, 87 removed, 1 resized (1.34%) |
| Banned instances | 0 | 0 |
| Core clock, kit update's extraction | insertion <= 350 ps, skew <= 80 ps, clock-pin slew <= 60 ps at TT | insertion 336.1 / 254.6 / 220.8 ps, skew 65.7 / 35.7 / 34.5 ps at SS / TT / FF, slew 47.0 ps at TT |
| New clock leaves | at most 20 sinks within 24 um | 17, 17 and 1 flops, 11.6, 15.5 and 0 um wide |
| Setup at SS | WNS >= 0 | +3.2 ps routed, on the kit update's extraction (TNS 0); -22.0 ps before the timing stage's 20 swaps |
| Hold | >= 0 | +13.5 ps at SS, +1.7 ps at FF |
| SLVT share | <= 25% | 8.2% (3,542 of 42,952) |
| Scan shift through every chain | all 8 | all 8 on the final database with the new listing |
| Nets rerouted | only those of new or changed cells | the 707 changed nets alone (7 of them routed again by the mend); 44,086 held nets unchanged byte for byte |
| Detailed routing | no marker | 0 markers after one mend round (1 after the route's 20 iterations) |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS (r32, commit 708bb05): 29 checks passed; antenna, rebuilt, levels, faults and record not applicable (the record's 18 figures written to `runs/signoff.csv`) |

GROUPS is 32, the largest setting, which synthesizes to about 40,400 cells.

Three mutants of the default draw survive, and no test written from the
specification can reach them. The draw numbers them by the RTL's content:
22, 96 and 110 on the present RTL (run r34's sign-off), 23, 96 and 110 on
the RTL of commit 1e04bb6, and 22, 96 and 109 before it (release 1.1 and the
version-2 figures above). Mutant 22 sticks bit 27 of a hit record's
offset, which needs a unit of 2^27 bytes (about 220 s of simulation, against
the 40 s that all runs share). Mutant 96 drops a term of the extractor's busy
flag whose state lasts one cycle, in which other logic always keeps the block
busy, so no output changes. Mutant 110 inverts the load condition of
`reg_rdata`, which then changes only outside the `reg_ack` cycle, where the
interface leaves `reg_rdata` undefined.

The `boundaries` case's phase "previous unit" holds the candidate queue's
mask of present bytes from the beat before. A sub-pattern whose oldest
position lies in that beat (`K......L`, mask 0x81) hits inside a unit, and
must not hit at a unit's first beat, whether the unit before it ended or was
still open, for each of the seven windows that reach back. With a constant 1
or 64 in place of the 0 that `rtl/spf_cand_queue.sv` writes as that mask at
a unit's first beat, the run fails (each seen in Verilator on the changed
RTL).

The project's own checks cover what `signoff` does not measure: clock
insertion, skew and clock-pin slew at every sink beside the guard band
(`make clock-report`), the kit update's what-if timing (`make whatif`), a
shift through every chain of the final netlist (`make scan-sim`), a
four-state reset simulation (`make reset-sim`), the reset skew test, in which one synchronizer of `rst_core_n` takes the pin an edge late (`make reset-skew-sim`), cell counts, SLVT share and
banned instances (`make cell-report`), utilization, outline, pin sides,
layers and chains (`make check-floorplan`), and the proof behind the shift
mode's hold exception at the macros' write data (`make shift-fanout`). At
the ECO level they count the instances that the ECO changed and those that
the kit update bans (`make eco-counts`), and repeat the clock report and the
chain shift on its database (`make eco-clock-report`, `make eco-scan-sim`).
`make v2-clearance-test` holds the check that keeps version 2's new cells
clear of held wires, which the ECO's placement and its route's access check
both use, to the kit's spacing rules; it has been seen to fail on the
procedures without the corner-to-corner rule (two of its nine placements).
`make eco-counts` has been seen to fail on a database with 7,008 swaps and
on one with a planted SLVT XOR2, and the clock report on the ECO level's
database against a 60 ps skew limit.

`make scan-sim` proves each chain's order as well as its length and
inversion: after the shift it reads every flop in 32 further cycles, and each
flop's 32 states must be the window of the pattern that its listed place
gives, the windows of a chain's places all differing. Until this version the
check read each flop once, after one pattern, and a swap of two neighbours in
the listing could pass (two neighbours of chain 3 swapped in
the listing of r21's ECO database passed). The check with snapshots has been
seen to fail on two bad listings written by `tests/cases/swap_scan_listing.py`
from a placed database's listing (chain 3 places 1,000 and 1,001; chain 5
places 700 and 702), each at the two swapped places, and to pass on the
listing itself.

## Building

The project needs these installed tools: the machine's `signoff` command
(the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3, Tcl, GNU patch and the ASAP7 platform of
the OpenROAD flow scripts under `$FLOW_HOME/platforms/asap7`. Only SIGNOFF
PASS from `signoff run signoff/amrum_spf.toml`, `signoff run
signoff/amrum_spf_eco.toml` and `signoff run signoff/amrum_spf_v2.toml`
counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutant and coverage checks, the flow through detailed placement, the early sign-off of every level and the floorplan check, version 2's lock, design and bench checks on its patched copies, the reset skew test of both versions, and the clearance test of version 2's held-wire check |
| `make place` | Synthesis, floorplan, power grid, scan swap, placement |
| `make cts`, `make groute`, `make route` | Clock tree, global and detailed routing |
| `make eco` | Slew, hold and setup repair on the routed database, on extracted parasitics (setup on the kit update's extraction too): threshold-voltage swaps of gates and registers first, which move no wire, then, for what the swaps leave, new or resized cells (slew repaired to 25% below its limit) and a new global and detailed route of the whole design, after which the swaps run again on the new route's extraction |
| `make finish` | Final database, netlist, extraction and GDS, from the ECO stage's database |
| `make signoff` | Every level's database to GDS (the first closure, the kit-update ECO and version 2), then the whole `signoff run` of each level with the project's own checks beside it, at most two runs at a time (each written to `runs/signoff.csv` in rows of its name); `RELEASE=1` applies the release bars instead of recording. Where version 2's database cannot be built, the other two levels are still signed off, and make fails and says so |
| `make eco-kit` | The kit-update ECO on the final database, in `build/amrum_spf_eco/`: extraction with the update's rules, banned cells swapped, slew, hold and setup repaired, and where swaps leave a miss, new cells placed and the whole design routed again, then swaps again on that route's extraction (12 threads, `ECO_THREADS`) |
| `make eco-counts`, `make eco-clock-report`, `make eco-scan-sim` | The ECO's added, removed, resized and banned instances against the frozen database (fails at 15%); its clock report on the update's extraction; a shift through every chain of its database |
| `make v2-sources`, `make v2-synth` | Version 2's patched copies of the RTL, bench, model and cases with its design description, in `build/amrum_spf_v2/src/`; the patched RTL synthesized once as the ECO's reference |
| `make v2-repair`, `make v2-route`, `make v2-timing` | The version-2 ECO on the kit-update level's final database: cones copied, scan, clock leaves, placement and repair on the global route; then the route of the changed nets; then threshold-voltage swaps on the routed extraction and the final views |
| `make signoff-v2`, `make handoff-v2` | Version 2's whole sign-off run and hand-off views |
| `make v2-eco-counts`, `make v2-clock-report`, `make v2-scan-sim`, `make v2-cell-report`, `make v2-reset-sim`, `make v2-reset-skew-sim` | Version 2's own checks: changed and banned instances and rerouted nets against the start, clock figures, a shift through every chain with the new listing, cell counts, and the reset simulation and reset skew test of the patched RTL |
| `make v2-clearance-test` | The check that keeps version 2's new cells clear of held wires, run on one scan flop and an M2 wire at nine placements against the kit's plain, end-to-end and corner-to-corner spacing (`SHAPES_TCL` takes another copy of its procedures, such as a bad input); needs no database |
| `make clock-report` | Core clock insertion, skew and clock-pin slew at SS, TT and FF, each beside its limit and the guard band |
| `make whatif` | The final database timed with the kit update's scaled extraction (setup at SS, clock figures at every corner) |
| `make kit-update` | Writes the kit update's scaled RC settings and extraction rules into the build folder, and lists the banned cells |
| `make picture` | Layout picture of the final database |
| `make handoff` | Hand-off views of every level, each in its build folder's `handoff/`: GDS, LEF abstract, Liberty model per corner with the clock insertion delay, netlist, SPEF per corner, SDC per mode (see `doc/integration.rst`) |
| `make check-floorplan` | Utilization, keep-outs, pin sides, macro orientation, chains, layers |
| `make scan-sim` | A pattern shifted through every scan chain of the netlist |
| `make reset-sim` | Four-state reset simulation of the RTL in Icarus |
| `make reset-skew-sim` | The testbench's core reset cases in Verilator with each synchronizer of `rst_core_n` in turn an edge late; fails if a port's handshake and the logic behind it disagree at any edge (`RESET_SKEW_RTL_DIR` takes another RTL folder, such as the bad input `tests/cases/split_reset_rtl.py` writes) |
| `make cell-report` | Cells by threshold voltage, SLVT share, instances the kit update bans (fails on any) |
| `make shift-fanout` | Proof that the macros' outputs reach no scan chain while shifting |
| `make ir-early` | Static IR estimate on the floorplan's grid |
| `make bump-sources` | Rewrites `signoff/amrum_spf.sources.toml`, the bump points that feed signoff's IR check, from the power grid |

Each stage saves a database under `build/amrum_spf/` and reruns when the
content of its inputs changes. `build/` may be a link to a cache folder.

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | Version 2's patches to the RTL, bench, model and case generator, and the generator of its design description |
| `tb/`, `tests/` | Self-checking bench, its vectors, the scan and reset benches, and the clearance test of version 2's held-wire check |
| `model/` | Reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by mode: `func`, `scan_shift`, and the crossings |
| `flow/` | Tcl flow library (`flow/lib/`) and the block's settings (`flow/amrum_spf/`) |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `scripts/` | The project's own checks |
| `doc/` | Specification, interface, integration, design review |
| `runs/` | Run table and records |
