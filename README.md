# Amrum-SPF

Amrum-SPF is the signature prefilter engine of a network security gateway
processor. It scans reassembled payload at eight bytes per 1.1 GHz cycle,
looks each byte up in eight copies of a 256-row match table, flags every
(window, group) pair that passes the lossy prefilter, checks the sixteen
sub-patterns of each flagged group exactly against the window, and returns
one 64-bit record for every exact hit. It is built in ASAP7 with eight
fakeram7_256x256 table macros and two fakeram_256x128 fragment banks.

![Global route database of r10](runs/r10_groute.png)

The picture is the design of run r10 after global routing: the table row
along the north edge in lane order, with the capture and staging registers
in the channels between facing macros, the fragment banks in the south-east
corner with the hit queue beside the hit pins, and the logic band below the
row.

**Status: not signed off.** The RTL carries the last changes that the
first full pass asked for (commit ee49c7a): reset assertion synchronized,
read words registered beside each channel with a one-hot select, and
ROW_RESULT held only until ENABLE is set. The flow meets setup and hold at
global route with no overflow (runs r11 and r12), but no run has yet
finished detailed routing. r11 stopped after nine router iterations with
379 markers left, and r13 showed that every marker that the router could not
clear lies on the double-width upper clock nets. The clock rule is single
width since commit 160ad48, and its first router iteration leaves no such
marker (r14), but no route with it has finished yet. There is
therefore no routed database, GDS or whole `signoff run` yet. What is open
is listed below and in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), setup | 909 ps, WNS >= 0 | WNS 0.0 ps, TNS 0.0 ps on global-route parasitics | r12, f0e398c |
| | | WNS -7.1 ps, TNS -17.7 ps after the tree's repair, placement parasitics | r12, f0e398c |
| Hold at FF | >= 0 | +8.0 ps on global-route parasitics | r12, f0e398c |
| Core clock insertion | <= 350 ps | 334.6 ps at SS, 268.1 ps at TT, 234.7 ps at FF, placement parasitics | r12, f0e398c |
| Core clock skew | <= 80 ps | 92.2 ps at SS, 80.3 ps at TT, 76.3 ps at FF, placement parasitics (open) | r12, f0e398c |
| SLVT share of cells | <= 25% | 6.5% after global route | r11, 3a9f30d |
| Outline and utilization | 2:1, 52% | core 355.9 x 177.9 um, die 359.2 x 181.7 um, 52.3% after placement | r11, 3a9f30d |
| Cells | about 50,000 | 40,486 at synthesis, 40,811 after global route | r11, 3a9f30d |
| Signal layers | M1 to M7 | global route on M2 to M7 with no overflow | r12, f0e398c |
| Detailed routing | no marker | not finished: 379 markers after nine iterations (r11), 4,490 after two (r13) | r11, r13 |
| Static IR drop per rail | <= 2% | estimate on the floorplan grid: 1.03% VDD, 1.19% VSS | r05, 292283a |
| Throughput (`bench_scan_bytes_per_cycle`) | >= 7.9 | 8.0 (70.4 Gb/s) on the RTL | bench, ee49c7a |
| Mutants caught | 85% of all, 70% of control | 29 of 30 (96.7%), 18 of 20 (90%) | bench, ee49c7a |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | bench, ee49c7a |
| DRC, LVS | clean | not run, no GDS yet | |
| Instances that the kit update bans | ECO under 15% | 8,100 of 40,811 (19.85%) after global route, 8,099 INVx1 | r11, 3a9f30d |

GROUPS is 32. At GROUPS = 16 the design synthesizes to about 30,300 cells,
so 32 comes nearest to the planned 50,000.

Open, besides the checks that wait for a routed database: the core clock
skew at SS and TT, the detailed route with the single-width clock rule, and
the share of instances that the kit update bans, which is above the ECO's
15% because every flop output inverter is an INVx1. The run records in
`runs/` give the cause and the figures of each.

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
| `make signoff` | Everything to GDS, then `signoff run` and the project's own checks |
| `make clock-report` | Core clock insertion and skew at SS, TT and FF |
| `make check-floorplan` | Utilization, keep-outs, pin sides, macro orientation, chains, layers |
| `make scan-sim` | A pattern shifted through every scan chain of the netlist |
| `make reset-sim` | Four-state reset simulation of the RTL in Icarus |
| `make cell-report` | Cells by threshold voltage, SLVT share, instances the kit update bans |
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
