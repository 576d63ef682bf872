# Amrum-SPF

Amrum-SPF is the signature prefilter engine of a network security gateway
processor. It scans reassembled payload at eight bytes per 1.1 GHz cycle,
looks each byte up in eight copies of a 256-row match table, flags every
(window, group) pair that passes the lossy prefilter, checks the sixteen
sub-patterns of each flagged group exactly against the window, and returns
one 64-bit record for every exact hit. It is built in ASAP7 with eight
fakeram7_256x256 table macros and two fakeram_256x128 fragment banks.

![Final database of r19](runs/r19_final.png)

The picture is the final database of run r19 (`make picture`): cells in
grey, signal wires on M3 to M7 in colour and the macros in yellow. The table
row runs along the north edge in lane order, with the capture and staging
registers in the channels between facing macros. The fragment banks stand in
the south-east corner with the hit queue beside the hit pins, and the logic
band lies below the row.

**Status: not signed off.** Run r19 is the first closure. `make signoff`
at commit af271a4, in an empty build folder, ran synthesis through detailed
routing with no step by hand, and detailed routing ended with no marker.
The whole `signoff run` (`-j 6 --record`, at d043dfc, which changes no stage
input) was made on r19's routed database, finished by the stage script
`flow/lib/finish.tcl`, and is recorded in `runs/signoff.csv`. Its verdict is
SIGNOFF FAIL, with 25 checks passed, because the pending list of that commit
was empty. Three items remain: hold at FF misses by 3.4 ps at two input-port
endpoints, eight pins at SS exceed the 320 ps slew limit by up to 3.8 ps,
and four leaves of the verify engines' gated clock trees reach 71.5 ps of
clock-pin slew at TT. The routed-database ECO stage found the first two on
extracted parasitics (14 slew nets, 6 hold buffers, 31 changed cells), but
its detailed route was stopped by the kernel for memory when the whole
sign-off was started beside it. So r19 has no ECO database, and
`make signoff` stopped at that stage. The open items stand in
`signoff/pending` with their figures and causes. The project's own scripts
pass on the routed database, except `make whatif` (below). The RTL is
frozen at commit ee49c7a.

## Targets and results

r19 figures are from the whole sign-off run on r19's routed database before
the ECO stage, and from the project's scripts on the same database, unless
a row says otherwise. The guard band is the first closure's own target for
the kit update, not a limit.

| Target | Limit (guard band) | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), setup | 909 ps, WNS >= 0 (+15 ps) | WNS +16.4 ps, TNS 0 (functional mode); +122.5 ps at TT, +169.1 ps at FF | r19, af271a4 |
| Scan shift mode | 10 ns | setup +278.6 ps at SS; hold as below (reset pins held inactive by case analysis) | r19, af271a4 |
| Hold | >= 0 | +4.2 ps at SS, +2.8 ps at TT, -3.4 ps at FF at two input-port endpoints (`in_data[28]` to `u_stream_in.lane_bytes[28]`, TNS -5.1 ps), in both modes (open) | r19, af271a4 |
| Core clock insertion, extracted | <= 350 ps (340 ps) | 329.4 ps at SS, 251.6 ps at TT, 223.2 ps at FF | r19, af271a4 |
| Core clock skew, SRAM clock pins included, extracted | <= 80 ps (72 ps) | 70.9 ps at SS, 43.7 ps at TT, 39.6 ps at FF | r19, af271a4 |
| Clock-pin slew at TT | <= 60 ps (54 ps) | 71.5 ps, 30 register pins over 60 ps on the leaves of the verify engines' gated trees (open); SRAM clock pins 20.4 ps | r19, af271a4 |
| Signal slew | <= 320 ps | 8 pins at SS over by up to 3.8 ps (open); none at TT and FF | r19, af271a4 |
| What-if on the kit update's extraction | setup >= 0 (+15 ps), insertion, skew, clock-pin slew as above | setup -2.6 ps at SS at one endpoint (`u_window_and.cand_window_any[4]`, 19 stages), 3 below +15 ps; insertion 334.4 / 257.1 / 228.3 ps, skew 70.9 / 45.1 / 41.9 ps at SS / TT / FF; clock-pin slew 75.6 ps at TT | r19, `make whatif` at d043dfc |
| Static IR drop per rail | <= 2% | 1.09% (7.65 mV), worst rail | r19, af271a4 |
| Power | | 120.35 mW at TT on the workload | r19, af271a4 |
| SLVT share of cells | <= 25% | 7.9% (3,374 of 42,493) | r19, af271a4 |
| Instances that the kit update bans | 0 | 0 of 42,493 | r19, af271a4 |
| Outline | 2:1, die area 64,600 to 65,900 um2 | die 361.800 x 180.900 um (65,450 um2), core 357.480 x 176.580 um | r19, af271a4 |
| Utilization | 52% at the floorplan | 52.0% at the floorplan (synthesized cells as scan twins 7,651 um2, macros 25,153 um2), 52.3% placed, 53.5% routed | r19, af271a4 |
| Cells | about 42,000 at synthesis (84,000 setting) | 40,425 at synthesis, 42,493 routed | r19, af271a4 |
| Signal layers | M1 to M7 | M2 to M7 used, M8 and M9 supplies only | r19, af271a4 |
| Detailed routing | no marker | 0 markers after 8 iterations (20,046, 2,975, 2,063, 67, 17, 2, 2, 0) | r19, af271a4 |
| DRC (sign-off deck) | clean | clean (0 markers beyond the rules that stock blocks break) | r19, af271a4 |
| LVS | clean | clean | r19, af271a4 |
| RTL against the final netlist | equal | 14,402 of 14,402 registers proved equal, no undecided point | r19, af271a4 |
| Throughput (`bench_scan_bytes_per_cycle`) | >= 7.9 | 8.0 (`scan_gbps` 70.4) | r19, af271a4 |
| Mutants caught | 85% of all, 70% of control | 29 of 30 (96.7%), 18 of 20 (90%) | r19, af271a4 |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | r19, af271a4 |
| Scan shift through every chain | all 8 | all 8 shift with the listed length and inversion | r19, af271a4 |
| Reset simulation, four-state | no unknown control output | pass | r19, af271a4 |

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
| `make eco` | Design-rule, hold and setup repair on the routed database, on extracted parasitics |
| `make finish` | Final database, netlist, extraction and GDS, from the ECO stage's database |
| `make signoff` | Everything to GDS, then the whole `signoff run` (written to `runs/signoff.csv`) and the project's own checks |
| `make clock-report` | Core clock insertion, skew and clock-pin slew at SS, TT and FF, each beside its limit and the guard band |
| `make whatif` | The final database timed with the kit update's scaled extraction (setup at SS, clock figures at every corner) |
| `make kit-update` | Writes the kit update's scaled RC settings and extraction rules into the build folder, and lists the banned cells |
| `make picture` | Layout picture of the final database |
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
| `doc/` | Specification, interface, design review |
| `runs/` | Run table and records |
