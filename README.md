# Ongara-PSE

Ongara-PSE is the protocol signature engine of a network monitoring chip. It scans reassembled TCP payload against a
table-driven DFA, one byte per cycle in each of 16 lanes (16 bytes per cycle, 128 Gb/s at 1.0 GHz), and joins request
and response signature matches per flow before it sends verdicts on a 64-bit AXI4-Stream. It is built in ASAP7 at
1.0 GHz as one top level (`pse_top`) with four hardened matcher tiles (`pse_tile`), one hardened condition unit
(`pse_condition`) and 53 SRAMs.

<img src="doc/images/engine.png" alt="routed engine" width="160" align="right">

The picture shows the routed top of pass-9: from the north tile 0, tile 1, the condition unit against the east edge
with the dispatcher's region west of it, tile 2 and tile 3, with the channels between them. Only the top's own cells
and its wires on M4 to M7 are drawn.

**The design is not signed off as a whole.** The tile and the condition unit sign off (SIGNOFF PASS); the top is
SIGNOFF OPEN with one item open, listed in `signoff/pending`: its die area (2.5% over the goal). Every other check
group of the top passes. Flat
timing through both levels misses on one endpoint inside tile 0 (-0.0 ps of hold at FF), and the project's own
utilization check fails at the condition unit. Release 1.0 (commit ac12c84, `runs/pass-4.rst`) is the last release.
Pass-9 (`runs/pass-9.rst`) rebuilt every level from committed files and split the top's useful-skew registers into
groups of at most 16 per buffer, which took the top's clock slew at TT from 62.3 ps on 13 pins to 53.3 ps with none
over. Pass-8 (`runs/pass-8.rst`) gave each verdict output of the condition unit a delay buffer and the ingress paths more
hold margin in the top's routed repair, which took flat timing from 9 endpoints at -3.3 ps to one at -0.0 ps; in the
same run the clock slew at the egress block rose from 59.3 to 62.3 ps. Pass-7 (`runs/pass-7.rst`) added scripted edits to the top's routed repair (slew edits on
long nets, useful skew at the egress queue, the router markers' nets rerouted) and took the top from -20.2 to +10.4
ps of setup, from 11 pins over the slew limit to none and from 2 router violations to none. Pass-6
(`runs/pass-6.rst`) signed off the condition unit with routed clock edits and ended the dispatcher's region where its
rows end beside the condition unit. RTL is frozen at commit fd355a7, and RTL changes since are
fixes of faults that a run has shown. The outline changed once after freeze, in pass-4: the condition unit is
159.408 x 118.8 um (was 186.624 x 101.52 um at the same area), so that the dispatcher gets a region of 50.544 um
beside it, and the die is 209.952 x 713.88 um (149,881 um2, 2.5% over the goal of 146,253 um2, listed as pending).
The specification's floorplan gives the reason.

The top's router reads copies of the blocks' LEF views without their M6 obstruction, with an M6 routing blockage
over each block instead (`flow/scripts/block_lef.tcl`), because the global router otherwise takes M7 above a block
as blocked. The final stage reads the routed top back from its DEF with the blocks' own views
(`flow/scripts/block_views.tcl`), so the database and the GDS handed over carry the blocks' own views.

## Targets and results

The figures are those of the latest sign-off run of each level (`signoff run signoff/<level>.toml --record`): the
top's pass-9 run (pass-9-top, flow of commit 87773e6), the condition unit's pass-6 run (flow of 9d8756d) and the
tile's release 1.0 run, on the databases that `make layout-<level>` built; `runs/signoff.csv` holds their recorded
figures. In pass-9 the tile and the condition unit were built again from committed files and signed off again with
every figure unchanged (not recorded). Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV, 30 ps setup and 10 ps hold uncertainty and the SRAMs' 10% typical-view
derate, on the routed database with extracted parasitics. Power and figures that rest on the abstract SRAM models
are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS: setup +8.3 ps, hold +1.9 ps at FF, IR 0.42%, port skew 30.2 ps | pass-4-tile, release-1.0-tile |
| Sign-off, condition unit | SIGNOFF PASS | SIGNOFF PASS: setup +6.6 ps, hold +3.8 ps at FF, port skew 43.5 ps, clock slew 42.1 ps, IR 0.34%, DRC and LVS clean | pass-6-condition |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN with the die area goal (2.5% over) pending: setup +10.9 ps, hold +0.05 ps at FF, slew 0.3188 ns at worst (limit 0.32), clock slew 53.3 ps at TT (limit 60), port skew 47.3 ps (limit 50), IR 1.32%, DRC and LVS clean, 0 router violations | pass-9-top |
| Header to first lookup, no competing traffic | at most 14 cycles | 9 (worst lane, tiles 0 and 3) | bench `+test=latency` in pass-4-tile |
| Accept to verdict, request already matched | at most 13 cycles | 9 (worst lane) | bench `+test=latency` in pass-4-tile |
| Throughput on the stated workload | at least 15.2 bytes per cycle (95% of 16 lanes) | 15.717 bytes per cycle (16 lanes) | bench `+test=workload` in pass-4-tile |
| Cells | about 126,000 | 151,181 after synthesis (4 x 27,513 tile, 21,532 condition unit, 19,597 top) | pass-4 synthesis, bf69f5c |
| SLVT share | at most 28% | 0% (the flow uses LVT and RVT only) | flow settings; `scripts/check_slvt.tcl` in the release run |
| Utilization | 54% tiles, 52% condition unit | tile 54.3%, condition unit 54.7%, routed | release-1.0-tile, pass-6-condition |
| Top channels | at most 12 um | 11.88 um; the dispatcher's region beside the condition unit (50.544 um) is an edge region | floorplan settings, d134139 |
| Die area (goal) | 146,253 um2 top, 28,117 tile, 18,947 condition unit | 149,881 (pending), 28,117, 18,938 | pass-4 |
| Mutants caught | 85% of 30, 70% of 20 in control | tile 28 of 30 and 17 of 20, condition unit 28 of 30 and 17 of 20 | sign-off `mutants`, pass-4-tile, pass-4-condition |
| Coverage | 90% lines and branches | tile 100% and 99.3%, condition unit 99.1% and 98.8% | sign-off `coverage`, pass-4-tile, pass-4-condition |
| Static IR drop | 2.0% top, 1.0% per partition | tile 0.42%, condition unit 0.34%, top 1.32% on VSS (in tile 0, 104.976, 646.353 um) | release-1.0-tile, pass-6-condition, pass-9-top |
| DRC, LVS, routing | clean | clean at every level; the top's two M3 spacing markers of pass-6 are gone (their nets rerouted, one cell mirrored in its row) | release-1.0-tile, pass-6-condition, pass-9-top |
| Reserved M7 tracks | no drawn shape | PASS: no M7 shape and no V6 or V7 cut in the 7 bands of the top's GDS (14,884 M7 shapes, 484,548 cuts read in pass-9); M7 tracks of each bus counted in the bus plan (pass-9-top) | `scripts/check_reserved_m7.py`, `make m7-tracks`, pass-9-top |
| Flat timing through both levels | no violating endpoint | FAIL (pending): one endpoint inside tile 0 at -0.0 ps of hold at FF, a scan input that the tile's own sign-off meets; every other endpoint meets in both modes and corners, the verdicts into the egress queue at +7.1 ps and the ingress port paths at +3.4 ps, and no stage part exceeds its budget | `make flat-timing`, pass-9-flat |
| Own checks | pass | scan shift through all 32 chains, four-state reset check, SLVT share and the reserved-band check pass at every level; utilization fails at the condition unit (54.7% against 50 to 54%); flat timing fails on one endpoint (row above) | pass-9 databases, `make -k own-checks` on the routed databases |

## Use

The test command is `make ci`, which `.ci/run` calls after it installs what it needs. It runs the sign-off tool's
function checks (lock, design, bench, coverage, mutants) at each level, places the tile through detailed placement, holds the placed
tile to its floorplan and scan targets, and runs the sign-off tool's early checks (constraints and taps) on every level.

| target | what it does |
|---|---|
| `make ci` | the checks above, 13.5 minutes on this machine (clean clone, empty build folder, at 500fef3), 15.0 minutes at 868eabc while a layout run shared the machine |
| `make place-<level>` | synthesis, floorplan, grid, scan and placement of one level (tile, condition or top) |
| `make layout-<level>` | the level through clock tree, repair, routing, fill and GDS, with its views for the top and its picture |
| `make signoff` | every level from committed files to GDS, the sign-off command at every level, flat timing and the own checks; outside CI (the release run took 2 h 44 min from a build folder that held the partitions: the top's layout, three sign-off runs, flat timing and the own checks) |
| `make flat-timing` | timing of the flattened engine through both levels, from the sign-off runs' netlists and parasitics |
| `make check-reset-<level>`, `make scan-sim-<level>`, `make check-slvt-<level>`, `make check-utilization`, `make check-reserved-m7` | the project's own checks of what the sign-off tool does not measure (`doc/own_checks.rst`) |
| `make doc-images` | the placement and routing pictures in `doc/images/` |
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
| `flow/` | constraints by level and mode, synthesis settings and the Tcl stages from floorplan to GDS and views |
| `signoff/` | sign-off configuration per level, the locked limits and the pending list |
| `doc/` | specification, interface, plan review, models, testbench and flow documents |
| `runs/` | the table of runs and a record of each run that decided something |
