# Amrum-SPF

Amrum-SPF is the signature prefilter engine of a network security gateway
processor. It scans reassembled payload at eight bytes per 1.1 GHz cycle,
looks each byte up in eight copies of a 256-row match table, flags every
(window, group) pair that passes the lossy prefilter, checks the sixteen
sub-patterns of each flagged group exactly against the window, and returns
one 64-bit record for every exact hit. It is built in ASAP7 with eight
fakeram7_256x256 table macros and two fakeram_256x128 fragment banks.

![Placement of r05](runs/r05_place.png)

The picture is the placed design of run r05 (commit 292283a): the table row
along the north edge in lane order, with the capture and staging registers
in the channels between facing macros, the fragment banks in the south-east
corner, and the logic band below the row.

**Status: not signed off.** The design is placed and its clock tree is
built and balanced, but global routing does not yet clear its overflow
below the channel of lanes 6 and 7, where fragment bank 0 blocks the exit
(run r07). The routed database, the GDS and a whole `signoff run` are still
to come. What is open is listed below and in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), setup | 909 ps, WNS >= 0 | WNS -29.9 ps, TNS -161.5 ps after placement | r05, 292283a |
| | | WNS -63.7 ps, TNS -1,187.2 ps after the clock tree, all on the hit port's output registers | r07, 585eee3 |
| Hold at FF | >= 0 | -2.0 ps after the clock tree, 1,363 hold buffers | r07, 585eee3 |
| Core clock insertion | <= 350 ps | 324.3 ps at SS, placement parasitics | r07, 585eee3 |
| Core clock skew | <= 80 ps | 77.5 ps at SS, 52.5 ps at FF, placement parasitics | r07, 585eee3 |
| SLVT share of cells | <= 25% | 1.7% after placement | r05, 292283a |
| Outline and utilization | 2:1, 52% | core 354.8 x 177.4 um, 52.4% | r05, 292283a |
| Cells | about 50,000 | about 41,800 at synthesis, 38,684 placed | r05, 292283a |
| | | 42,140 after the tree, SLVT 6.8% | r07, 585eee3 |
| Signal layers | M1 to M7 | routing layers set to M2 to M7; global route overflows on M6 (317 in a probe) | r07, 585eee3 |
| Static IR drop per rail | <= 2% | estimate on the floorplan grid: 1.03% VDD, 1.19% VSS | r05, 292283a |
| Throughput (`bench_scan_bytes_per_cycle`) | >= 7.9 | 8.0 (70.4 Gb/s) | bench, 33f8edd |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | bench, 33f8edd |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | bench, 33f8edd |
| DRC, LVS | clean | not run | |
| Instances that the kit update bans | ECO under 15% | 7,324 (18.9%), almost all INVx1 | r05, 292283a |

GROUPS is 32. At GROUPS = 16 the design synthesizes to about 30,300 cells,
so 32 comes nearest to the planned 50,000.

## Building

The project needs these installed tools: the machine's `signoff` command
(the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of the
OpenROAD flow scripts under `$FLOW_HOME/platforms/asap7`. Only SIGNOFF PASS
from `signoff run signoff/amrum_spf.toml` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, mutants and lock checks, the flow through detailed placement, the early sign-off and the floorplan check |
| `make place` | Synthesis, floorplan, power grid, scan swap, placement |
| `make cts`, `make groute`, `make route`, `make finish` | Clock tree, global and detailed routing, final database, GDS and picture |
| `make signoff` | Everything to GDS, then `signoff run` and the project's own checks |
| `make clock-report` | Core clock insertion and skew at SS, TT and FF |
| `make check-floorplan` | Utilization, keep-outs, pin sides, macro orientation, chains, layers |
| `make scan-sim` | A pattern shifted through every scan chain of the netlist |
| `make reset-sim` | Four-state reset simulation of the RTL in Icarus |
| `make cell-report` | Cells by threshold voltage, SLVT share, instances the kit update bans |
| `make ir-early` | Static IR estimate on the floorplan's grid |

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
