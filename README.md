# Ongara-PSE

Ongara-PSE is the protocol signature engine of a network monitoring chip. It scans reassembled TCP payload against a
table-driven DFA, one byte per cycle in each of 16 lanes (16 bytes per cycle, 128 Gb/s at 1.0 GHz), and joins request
and response signature matches per flow before it sends verdicts on a 64-bit AXI4-Stream. It is built in ASAP7 at
1.0 GHz as one top level (`pse_top`) with four hardened matcher tiles (`pse_tile`), one hardened condition unit
(`pse_condition`) and 53 SRAMs.

![tile after detailed placement](doc/images/tile_placed.png)

The design is not signed off. The full-size trial netlist of every level is placed on its floorplan (pictures of
the condition unit and the top are in `doc/images/`). Clock trees, routing, GDS, IR drop, DRC and LVS, flat timing
through both levels and the sign-off run of each level are the next stage, and RTL freeze has not been declared. The
checks that need a routed layout stand in `signoff/pending` with their reasons.

## Targets and results

The figures come from the bench under the sign-off tool and from the trial placement runs in `runs/`, each with
the commit that made it. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 30 ps setup uncertainty and the
SRAMs' 10% typical-view derate, after detailed placement with ideal clocks. Power and figures that rest on the
abstract SRAM models are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 1,000 ps at SS | placed WNS: tile -12 ps, condition unit -7 ps, top -41 ps | trial-2 (6b5dc99), trial-3 (8cfbf88), trial-4 (53c67f2) |
| Header to first lookup, no competing traffic | at most 14 cycles | 9 (worst lane, tiles 0 and 3) | bench `+test=latency`, 3f6b7af |
| Accept to verdict, request already matched | at most 13 cycles | 9 (worst lane) | bench `+test=latency`, 3f6b7af |
| Throughput on the stated workload | at least 15.2 bytes per cycle (95% of 16 lanes) | 15.717 bytes per cycle (16 lanes) | bench `+test=workload`, 3f6b7af |
| Cells | about 126,000 | 149,700 after synthesis (137,800 without buffers) | trial-1 (466792d) |
| SLVT share | at most 28% | 0% at every level | `scripts/check_slvt.tcl`, 197c2e2 |
| Utilization at freeze | 54% tiles, 52% condition unit | 59% and 60% (not frozen) | trial-1 |
| Top channels | at most 12 um | widest 11.88 um | `scripts/check_utilization.tcl`, 197c2e2 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 28 of 30 and 19 of 20, condition unit 28 of 30 and 16 of 20, tile 26 of 30 and 15 of 20 | sign-off `mutants`, 3f6b7af |
| Coverage | 90% lines and branches | passed at every level | sign-off `coverage`, 3f6b7af |
| Static IR drop | 3% (2.0% top, 1.0% per partition) | not run | |
| Reserved M7 tracks | no shape | not run (no routed top) | `scripts/check_reserved_m7.tcl` |
| DRC, LVS, routing, hold | clean | not run | |

## Use

The test command is `make ci`, which `.ci/run` calls after it installs what it needs. It runs the sign-off tool's
function checks (lock, design, bench, coverage, mutants) at each level, places the tile through detailed placement, holds the placed
tile to its floorplan and scan targets, and runs the sign-off tool's early checks (constraints and taps) on every level.

| target | what it does |
|---|---|
| `make ci` | the checks above, about 25 minutes |
| `make place-tile`, `make place-condition`, `make place-top` | synthesis, floorplan, grid, scan, placement of one level |
| `make check-reset-<level>`, `make scan-sim-<level>`, `make check-slvt-<level>`, `make check-utilization`, `make check-reserved-m7` | the project's own checks of what the sign-off tool does not measure (`doc/own_checks.rst`) |
| `make doc-images` | the placement pictures in `doc/images/` |
| `make model` | the protocol models (Murphi, needs the `rumur` package), outside CI |
| `python3 model/cycle/pse_cycle_model.py` | the cycle model of bus, lanes and ordering rules |

Required tools: `signoff` (the project's sign-off command; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pse_pkg.sv` holds the bus fields and sizes |
| `macros/` | simulation models of the five kit memories |
| `tb/` | the top-level testbench and its reference model |
| `model/` | the cycle model and the protocol models |
| `flow/` | constraints by level and mode, synthesis settings and the Tcl stages from floorplan to placement |
| `signoff/` | sign-off configuration per level, the locked limits and the pending list |
| `doc/` | specification, interface, plan review, models, testbench and flow documents |
| `runs/` | the table of runs and a record of each run that decided something |
