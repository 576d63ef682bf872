# Amrum-SPF

Amrum-SPF is the signature prefilter engine of a network security gateway
processor. It scans reassembled payload at eight bytes per 1.1 GHz cycle,
looks each byte up in eight copies of a 256-row match table, flags every
(window, group) pair that passes the lossy prefilter, checks the sixteen
sub-patterns of each flagged group exactly against the window, and returns
one 64-bit record for every exact hit. It is built in ASAP7 with eight
fakeram7_256x256 table macros and two fakeram_256x128 fragment banks.

![Clock tree database of r08](runs/r08_cts.png)

The picture is the design of run r08 after its clock tree (commit 87131ca):
the table row along the north edge in lane order, with the capture and
staging registers in the channels between facing macros, the fragment banks
in the south-east corner with the hit queue beside the hit pins, and the
logic band below the row.

**Status: not signed off.** The design is placed and its clock tree is
built and balanced, setup and hold meet with placement parasitics (run
r08), and global routing finishes with no overflow (run r09). Detailed
routing has not been run yet, so the routed database, the GDS and a whole
`signoff run` are still to come. What is open is listed below and in
`signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), setup | 909 ps, WNS >= 0 | WNS -6.1 ps, TNS -6.3 ps after placement | r08, 87131ca |
| | | WNS 0.0 ps, TNS 0.0 ps after the clock tree, placement parasitics | r08, 87131ca |
| Hold at FF | >= 0 | +1.8 ps after the clock tree, 1,555 hold buffers | r08, 87131ca |
| Core clock insertion | <= 350 ps | 322.8 ps at SS, placement parasitics | r08, 87131ca |
| Core clock skew | <= 80 ps | 76.2 ps at SS, 50.5 ps at FF, placement parasitics | r08, 87131ca |
| SLVT share of cells | <= 25% | 1.5% after placement, 6.4% after the tree | r08, 87131ca |
| Outline and utilization | 2:1, 52% | core 354.8 x 177.4 um, 52% after placement | r08, 87131ca |
| Cells | about 50,000 | about 41,800 at synthesis, 38,550 placed, 42,188 after the tree | r08, 87131ca |
| Signal layers | M1 to M7 | global route on M2 to M7 with no overflow; WNS -53.5 ps on its parasitics | r09, 3c7bfb5 |
| Static IR drop per rail | <= 2% | estimate on the floorplan grid: 1.03% VDD, 1.19% VSS | r05, 292283a |
| Throughput (`bench_scan_bytes_per_cycle`) | >= 7.9 | 8.0 (70.4 Gb/s) | bench, 33f8edd |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | bench, 33f8edd |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | bench, 33f8edd |
| DRC, LVS | clean | not run | |
| Instances that the kit update bans | ECO under 15% | 7,567 (17.9%) after the tree, almost all INVx1 | r08, 87131ca |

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
