# Amrum-SPF

Amrum-SPF is the signature prefilter engine of a network security gateway
processor. It scans reassembled payload at eight bytes per 1.1 GHz cycle,
looks each byte up in eight copies of a 256-row match table, flags every
(window, group) pair that passes the lossy prefilter, checks the sixteen
sub-patterns of each flagged group exactly against the window, and returns
one 64-bit record for every exact hit. It is built in ASAP7 with eight
fakeram7_256x256 table macros and two fakeram_256x128 fragment banks.

![Final database of r20](runs/r20_final.png)

The picture is the final database of run r20 (`make picture`): cells in
grey, signal wires on M3 to M7 in colour and the macros in yellow. The table
row runs along the north edge in lane order, with the capture and staging
registers in the channels between facing macros. The fragment banks stand in
the south-east corner with the hit queue beside the hit pins, and the logic
band lies below the row.

**Status: not signed off.** Run r20 is the second closure run. It routed
clean from make (`make route` at 7f5c74a in an empty build folder, then
`make signoff` in the same folder at later commits that change no input of
the stages up to detailed routing). Its leaf buffers now stand at their
registers, which mends r19's clock-pin slew, and its ECO stage repairs by
threshold-voltage swaps, which move no wire. The swaps cleared hold and
setup, but one net at SS stays over the 320 ps slew limit (`wire744`, a
`BUFx16f` at SL whose slew comes from its wire), and only buffering mends
it. The ECO stage's buffered repair did not route: the router stopped twice
on pins of untouched registers without access (DRT-1231), after 15 and 40
minutes of a whole-die reroute. The sign-off run was therefore made on the
ECO stage's swaps alone (`make signoff ECO_SWAPS_ONLY=1`), and that miss
stands in `signoff/pending`. The whole run gives SIGNOFF OPEN
with 27 checks passed (slack, clocks, drc, lvs, rtl, ir among them) and
electrical open, and it is recorded in `runs/signoff.csv`. The project's
own checks pass. The RTL is frozen at commit ee49c7a.

## Targets and results

r20 figures are from the whole sign-off run of `make signoff
ECO_SWAPS_ONLY=1` at 2f0b740 and from the project's checks that it ran on
the same database; rows that name r19 were not updated from it. The guard band is the first closure's own target for
the kit update, not a limit.

| Target | Limit (guard band) | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), setup | 909 ps, WNS >= 0 (+15 ps) | WNS +19.3 ps, TNS 0 (functional mode); +127.8 ps at TT, +173.3 ps at FF | r20, 2f0b740 |
| Scan shift mode | 10 ns | setup +292.0 ps at SS; hold as below (reset pins held inactive by case analysis) | r20, 2f0b740 |
| Hold | >= 0 | +12.7 ps at SS, +9.9 ps at TT, +5.6 ps at FF, in both modes | r20, 2f0b740 |
| Core clock insertion, extracted | <= 350 ps (340 ps) | 332.3 ps at SS, 251.5 ps at TT, 212.2 ps at FF | r20, 2f0b740 |
| Core clock skew, SRAM clock pins included, extracted | <= 80 ps (72 ps) | 73.5 ps at SS (guard missed by 1.5 ps), 43.3 ps at TT, 29.0 ps at FF | r20, 2f0b740 |
| Clock-pin slew at TT | <= 60 ps (54 ps) | 44.2 ps (`u_cand_queue.g_entry[0].entry[333]`); SRAM clock pins 20.4 ps | r20, 2f0b740 |
| Signal slew | <= 320 ps | 9 pins of one net over by up to 17.7 ps (`wire744` to `_54086_/B`, 337.7 ps; sign-off lists them under FF in both modes) (open) | r20, 2f0b740 |
| What-if on the kit update's extraction | setup >= 0 (+15 ps), insertion, skew, clock-pin slew as above | setup +1.7 ps at SS (`u_window_and.cand_window_any[4]`, 20 stages; guard missed at this one endpoint); insertion 336.4 / 255.7 / 215.7 ps, skew 72.5 / 43.3 / 29.8 ps at SS / TT / FF; clock-pin slew 46.7 ps at TT | r20, `make signoff` at 2f0b740 |
| Static IR drop per rail | <= 2% | 1.15% (7.24 mV) at SS, worst rail | r20, 2f0b740 |
| Power | | 120.34 mW at SS on the workload | r20, 2f0b740 |
| SLVT share of cells | <= 25% | 8.0% (3,416 of 42,465) | r20, 2f0b740 |
| Instances that the kit update bans | 0 | 0 of 42,465 | r20, 2f0b740 |
| Outline | 2:1, die area 64,600 to 65,900 um2 | die 361.800 x 180.900 um (65,450 um2), core 357.480 x 176.580 um | r20, 2f0b740 |
| Utilization | 52% at the floorplan | 52.0% at the floorplan (synthesized cells as scan twins and macros 32,804 um2), 52.3% placed, 53.5% routed | r20, 2f0b740 |
| Cells | about 42,000 at synthesis (84,000 setting) | 40,415 at synthesis, 42,465 routed | r20, 2f0b740 |
| Signal layers | M1 to M7 | M2 to M7 used, M8 and M9 supplies only | r19, af271a4 |
| Detailed routing | no marker | 0 markers after 7 iterations (19,542, 3,091, 2,121, 56, 5, 5, 0); the ECO kept these wires | r20, 7f5c74a |
| DRC (sign-off deck) | clean | clean (0 markers beyond the rules that stock blocks break) | r20, 2f0b740 |
| LVS | clean | clean | r20, 2f0b740 |
| RTL against the final netlist | equal | rtl check passes (6 of 6 items) | r20, 2f0b740 |
| Throughput (`bench_scan_bytes_per_cycle`) | >= 7.9 | 8.0 (`scan_gbps` 70.4) | r20, 2f0b740 |
| Mutants caught | 85% of all, 70% of control | 96.7% of all, 90% of control | r20, 2f0b740 |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | r20, 2f0b740 |
| Scan shift through every chain | all 8 | all 8 shift with the listed length and inversion | r20, 2f0b740 |
| Reset simulation, four-state | no unknown control output | pass | r20, 2f0b740 |

GROUPS is 32, the largest setting, which synthesizes to about 40,400 cells.

Three mutants of the default draw survive, and no test written from the
specification can reach them. Mutant 22 sticks bit 27 of a hit record's
offset, which needs a unit of 2^27 bytes (about 220 s of simulation, against
the 40 s that all runs share). Mutant 96 drops a term of the extractor's busy
flag whose state lasts one cycle, in which other logic always keeps the block
busy, so no output changes. Mutant 109 inverts the load condition of
`reg_rdata`, which then changes only outside the `reg_ack` cycle, where the
interface leaves `reg_rdata` undefined.

The project's own checks cover what `signoff` does not measure: clock
insertion, skew and clock-pin slew at every sink beside the guard band
(`make clock-report`), the kit update's what-if timing (`make whatif`), a
shift through every chain of the final netlist (`make scan-sim`), a
four-state reset simulation (`make reset-sim`), cell counts, SLVT share and
banned instances (`make cell-report`), utilization, outline, pin sides,
layers and chains (`make check-floorplan`), and the proof behind the shift
mode's hold exception at the macros' write data (`make shift-fanout`).

## Building

The project needs these installed tools: the machine's `signoff` command
(the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of the
OpenROAD flow scripts under `$FLOW_HOME/platforms/asap7`. Only SIGNOFF PASS
from `signoff run signoff/amrum_spf.toml` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutant and coverage checks, the flow through detailed placement, the early sign-off and the floorplan check |
| `make place` | Synthesis, floorplan, power grid, scan swap, placement |
| `make cts`, `make groute`, `make route` | Clock tree, global and detailed routing |
| `make eco` | Slew, hold and setup repair on the routed database, on extracted parasitics (setup on the kit update's extraction too): threshold-voltage swaps first, which move no wire, then new or resized cells with a detailed route for what the swaps leave |
| `make finish` | Final database, netlist, extraction and GDS, from the ECO stage's database |
| `make signoff` | Everything to GDS, then the whole `signoff run` (written to `runs/signoff.csv`) and the project's own checks |
| `make clock-report` | Core clock insertion, skew and clock-pin slew at SS, TT and FF, each beside its limit and the guard band |
| `make whatif` | The final database timed with the kit update's scaled extraction (setup at SS, clock figures at every corner) |
| `make kit-update` | Writes the kit update's scaled RC settings and extraction rules into the build folder, and lists the banned cells |
| `make picture` | Layout picture of the final database |
| `make handoff` | Hand-off views of the final database in the build folder's `handoff/`: GDS, LEF abstract, Liberty model per corner with the clock insertion delay, netlist, SPEF per corner, SDC per mode (see `doc/integration.rst`) |
| `make check-floorplan` | Utilization, keep-outs, pin sides, macro orientation, chains, layers |
| `make scan-sim` | A pattern shifted through every scan chain of the netlist |
| `make reset-sim` | Four-state reset simulation of the RTL in Icarus |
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
| `tb/`, `tests/` | Self-checking bench, its vectors, and the scan and reset benches |
| `model/` | Reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by mode: `func`, `scan_shift`, and the crossings |
| `flow/` | Tcl flow library (`flow/lib/`) and the block's settings (`flow/amrum_spf/`) |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `scripts/` | The project's own checks |
| `doc/` | Specification, interface, integration, design review |
| `runs/` | Run table and records |
