# Amrum-SPF

Amrum-SPF is the signature prefilter engine of a network security gateway
processor. It scans reassembled payload at eight bytes per 1.1 GHz cycle,
looks each byte up in eight copies of a 256-row match table, flags every
(window, group) pair that passes the lossy prefilter, checks the sixteen
sub-patterns of each flagged group exactly against the window, and returns
one 64-bit record for every exact hit. It is built in ASAP7 with eight
fakeram7_256x256 table macros and two fakeram_256x128 fragment banks.

![Final database of r15](runs/r15_final.png)

The picture is the final database of run r15 (cells and fill): the table
row along the north edge in lane order, with the capture and staging
registers in the channels between facing macros, the fragment banks in the
south-east corner with the hit queue beside the hit pins, and the logic band
below the row.

**Status: not signed off.** Run r15 (`make finish` at commit b0a07d2) is the
first pass from RTL to GDS: detailed routing ends with no marker, and the
whole `signoff run` ran on it in both modes at SS, TT and FF (verdict
SIGNOFF FAIL). Functional setup meets at every corner; what is open is
listed below, in `signoff/pending` and in the run record
`runs/r15_first_full_pass.rst`. Later commits change the flow after r15
(a shift-mode timing exception, a clock tree balanced per leaf, and a
routed-database ECO stage on trial, r17); the figures below are r15's
unless a row names another run. The RTL is frozen at commit ee49c7a.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), setup | 909 ps, WNS >= 0 | WNS +10.7 ps, TNS 0 (functional mode); +124.7 ps at TT, +182.5 ps at FF | r15, b0a07d2 |
| Scan shift mode, setup | 10 ns | -2.5 ns from `rst_core_n` into the register port's clk_reg synchronizer (open) | r15, b0a07d2 |
| Hold | >= 0 | functional +3.3 ps at SS, +3.6 ps at TT, -1.0 ps at FF (one scan input, open); shift mode -63.7 ps at FF at 2,297 macro write-data pins, and -20.9 ps at SS into the reset synchronizers' first stages (open) | r15, b0a07d2 |
| | | with the shift-mode exception of commit 218416b (kept in a4f4f54): the write-data misses go, the others stay | r15 database, `--only slack` at a4f4f54 |
| | | after the ECO trial on r15's routed database: functional hold met at every corner; shift mode as above | r17, c0a06f4 (by hand), `--only` at 51ef2e5 |
| Core clock insertion | <= 350 ps | 324.5 ps at SS, 262.7 ps at TT, 236.0 ps at FF, extracted | r15, b0a07d2 |
| Core clock skew | <= 80 ps | 81.9 ps at SS (open), 74.6 ps at TT, 75.6 ps at FF, extracted | r15, b0a07d2 |
| | | tree of commit 1bcf960 on r15's placement: 40.0 / 52.9 / 66.7 ps, insertion 349.8 ps at SS, placement estimate | r16, 1bcf960 |
| Clock slew | <= 60 ps | 61.3 ps at one pin at TT (open) | r15, b0a07d2 |
| Signal slew | <= 320 ps | 1,077 pins over at SS, worst 598.6 ps (open) | r15, b0a07d2 |
| | | 142 pins over at SS, worst 474.5 ps, one at TT and FF, after the ECO trial | r17, c0a06f4 (by hand) |
| Static IR drop per rail | <= 2% | 1.28% VDD, 1.09% VSS | r15, b0a07d2 |
| Power | | 120.45 mW at TT on the workload | r15, b0a07d2 |
| SLVT share of cells | <= 25% | 6.4% (2,620 of 40,903) | r15, b0a07d2 |
| Outline and utilization | 2:1, 52% | core 355.9 x 177.9 um, die 359.2 x 181.7 um (1.977:1), 53.3% (cells 8,380 um2, macros 25,153 um2) | r15, b0a07d2 |
| Cells | about 50,000 | 40,476 at synthesis, 40,903 routed | r15, b0a07d2 |
| Signal layers | M1 to M7 | M2 to M7 used, M8 and M9 supplies only | r15, b0a07d2 |
| Detailed routing | no marker | 0 markers after 8 iterations; sign-off routing check clean | r15, b0a07d2 |
| DRC (sign-off deck) | clean | 610 markers: 544 M6.W.2 and 66 V7.M7.EN.1, at the power grid's via stacks (open) | r15, b0a07d2 |
| LVS | clean | clean: 0 opens, 0 shorts, 0 cell differences (no device extraction in this kit) | r15, b0a07d2 |
| RTL against the final netlist | equal | 42 registers of the candidate queue's count arrays differ or lack a partner, 106 undecided (open); the bench passes on the final netlist | r15, b0a07d2 |
| Throughput (`bench_scan_bytes_per_cycle`) | >= 7.9 | 8.0 (`scan_gbps` 70.4) | r15, b0a07d2 |
| Mutants caught | 85% of all, 70% of control | 29 of 30 (96.7%), 18 of 20 (90%) | r15, b0a07d2 |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | r15, b0a07d2 |
| Scan shift through every chain | all 8 | all 8 shift (project check) | r15, b0a07d2 |
| Instances that the kit update bans | ECO under 15% | 8,101 of 40,903 (19.81%), all INVx1 | r15, b0a07d2 |

GROUPS is 32. At GROUPS = 16 the design synthesizes to about 30,300 cells,
so 32 comes nearest to the planned 50,000.

The project's own checks cover what `signoff` does not measure: clock
insertion and skew at every sink (`make clock-report`), a shift through
every chain of the final netlist (`make scan-sim`), a four-state reset
simulation (`make reset-sim`), cell counts, SLVT share and banned instances
(`make cell-report`), utilization, outline, pin sides, layers and chains
(`make check-floorplan`), and the proof behind the shift mode's one timing
exception (`make shift-fanout`).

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
| `make cts`, `make groute`, `make route`, `make finish` | Clock tree, global and detailed routing, final database, GDS and picture |
| `make eco` | Design-rule, hold and setup ECO on the routed database (on trial in r17; `make finish` does not read its database yet) |
| `make signoff` | Everything to GDS, then `signoff run` and the project's own checks |
| `make clock-report` | Core clock insertion and skew at SS, TT and FF |
| `make check-floorplan` | Utilization, keep-outs, pin sides, macro orientation, chains, layers |
| `make scan-sim` | A pattern shifted through every scan chain of the netlist |
| `make reset-sim` | Four-state reset simulation of the RTL in Icarus |
| `make cell-report` | Cells by threshold voltage, SLVT share, instances the kit update bans |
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
