pass-2: the condition unit routed and signed off, the top routed over the blocks
=================================================================================

The second pass takes the condition unit and the top from where pass-1 left them, with the scripts of commit f2e7d78
and the tiles of pass-1. Stages ran with ``make`` at 7 threads, and sign-off with
``signoff run signoff/<level>.toml --out build/signoff/<level> --record``.

Condition unit (run pass-2-condition)
-------------------------------------

The unit's detailed route ran from its pass-1 global route, capped at three passes (``flow/condition/route.tcl``):
9,637, 2,310 and 1,930 violations after passes 0 to 2, 60 minutes in all. Routed timing with extracted parasitics
was then nearly met, so the unit went on through fill, GDS and its views for the top.

.. list-table:: Condition unit, routed (sign-off at 75ca8a4's configuration)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func, SS / TT / FF
     - -6.8 / +163.5 / +218.0 ps (5 endpoints at SS, TNS -22.5 ps)
   * - Hold WNS, func, SS / TT / FF
     - +15.9 / +9.3 / +2.1 ps
   * - Setup WNS, shift, SS / TT / FF
     - +5,261.1 / +5,493.7 / +5,617.3 ps; shift hold as func
   * - Clock latency, skew, port skew (SS)
     - 337 ps, 96.0 ps, 30.2 ps
   * - Global-route overflow
     - 0
   * - Router violations (sign-off count), DRC markers judged
     - 1,335, 107 in 7 rules
   * - LVS (trace of the GDS against the database)
     - 94 shorts
   * - Utilization, cell area, placed cells
     - 54.0%, 3,977 um2, 25,346
   * - Wire length
     - 263,845 um
   * - Power at TT on the workload run, IR drop
     - 33.7 mW (27.8 mW of it in the memories), 1.02% on VDD (limit 1.0%), at the pending buffer
   * - Scan chains, SLVT (own checks on the routed unit)
     - 6 chains of 827 and 828 flops shift without a mismatch; 0 of 25,346 cells SLVT

Sign-off verdict: SIGNOFF FAIL. Gate-level simulation, equivalence, coverage (99.1% lines, 98.8% branches) and
mutants (28 of 30, 16 of 20) pass. The failing items were the pending rows of pass-1 that now pass, and the
constant outputs and unread inputs of the configuration words: ``cfg_rdata`` and ``cfg_wdata`` bits 14, 15 and 21
to 31 belong to no field of ``INIT_STATE`` or ``SIG[n]``, which the interface gives as reading 0. They are listed
under ``[[allow]]`` (75ca8a4); ``--only structure`` then passes. Open: routing, drc, lvs, slack, clocks (14 clock
pins at 128.7 ps slew at TT), electrical (22 pins at up to 0.363 ns slew at SS) and ir.

Where the router fails
~~~~~~~~~~~~~~~~~~~~~~

The router's report places 1,460 of the 1,930 violations in one square of about 20 by 20 um at x = 30 to 50 um and
y = 10 to 30 um, south of the western logic column. The placed cells there:

.. list-table:: Cells at x = 30 to 50 um, y = 5 to 30 um after repair
   :header-rows: 1

   * - Cells
     - Count
   * - ``u_config`` flops (SDFHx1), its clock gates (ICGx2)
     - 355, 63
   * - clock tree buffers of the gated nets (BUFx8), gate delay buffers (BUFx4)
     - 155, 58
   * - slew buffers (``load_slew``), hold buffers
     - 154, 60

The signature table keeps its 64 entries in flops, one clock gate an entry. The tree builder, which balances levels,
gives every gated net of six flops two BUFx8 levels, and the clock-gate stage and repair add their buffers in the
same place, so a 10 by 10 um square reached 90% of cell area. The LVS shorts and most DRC markers lie there too.
A per-instance placement padding of the table's cells was tried in a scratch build and left the global placement
unchanged (``global_placement`` does not read instance padding), so it was not kept. The fix is for closure: fewer
tree levels on the table's gated nets, or a wider placement of the table.

Top: the global router and M7
-----------------------------

Pass-1 left the top's global route with 259,957 overflow, 218,745 of it on M3, while M7 was used to 10.8%. The
guides of that run show the buses to the far tiles running north and south in the 1.08 um strips at the die's
edges (outside the tiles' obstruction) and on M3 over the blocks, never on M7 in the gaps. A global route of only
three such nets (``net1647``, ``net1799`` and the tie net ``_02_``) gave the same routes with no congestion at all,
and kept them on M3 at the edge even with M3 and M5 derated by 99%. With M3 and M5 derated fully the router took M7,
but still at x = 0 to 0.57 um. Without the blocks, M7 resources were 2,345,112 instead of 285,812. So the router
blocks M7 above a block whose abstract obstructs M6, the block's top layer, over its whole area.

The fix (f2e7d78) gives the top router copies of the block views without the M6 obstruction and an M6 routing
blockage over each block. The same three nets then took M7 straight over the blocks, M6 over the blocks stayed at
268,524 of resources, and a global route of the whole pass-1 placement (10 passes) fell from 309,389 to 2,134 of
overflow. The GDS is still written with the blocks' own views.

.. list-table:: Top, global route of the pass-1 placement, 10 passes (scratch runs)
   :header-rows: 1

   * - Layer
     - Overflow, block views as written
     - Overflow, router copies and M6 blockages
   * - M2
     - 3,369
     - 174
   * - M3
     - 255,006
     - 8
   * - M4
     - 1,585
     - 1,091
   * - M5
     - 47,772
     - 25
   * - M6
     - 486
     - 823
   * - M7
     - 1,171 (7.4% used)
     - 13 (15.3% used)

Top (run pass-2-top)
--------------------

The top ran from floorplan with the router copies of the block views (f2e7d78), the tiles of pass-1 and the condition
unit of this pass. After the tree and repair at both corners, setup was -18.0 ps (TNS -173 ps) and hold +9.2 ps.
The first global route of this pass (50 overflow passes, 40 minutes) left 625 of overflow, and its repair with
global-route parasitics was stopped after an hour (see e6f0904). The run of record has twenty overflow passes and no
repair at global route:

.. list-table:: Top, routed (scripts of e6f0904)
   :header-rows: 1

   * - Figure
     - Value
   * - Global-route overflow
     - 3,477 (M6 2,230, M4 819, M2 224), M7 used to 15.8%
   * - Detailed route
     - 13 passes, 64 minutes: 26,572 violations after pass 0, 1,606 after pass 3, 577 after pass 12 (373 of them
       shorts on M6, 383 over the condition unit and its pockets and 171 over tile 1, at the blocks' pin edges)
   * - Routed timing, flow's extraction (SS / FF)
     - setup -596.0 ps (TNS -231,748 ps), hold -366.0 ps (TNS -83,895 ps)
   * - Utilization with the blocks
     - 135,930 um2, 93% of the core
   * - Reserved M7 bands, SLVT, channels (own checks on the routed top)
     - no M7 shape in the 7 bands (18,252 M7 shapes, 27,892 routed nets); 0 of 27,273 cells SLVT; 7 channels, widest
       11.88 um

The worst setup path runs from the dispatcher's head register to the slot table's clock-gate enables over a
broadcast net of 89 fF (a BUFx24 and a NAND2x2 of 388 ps at SS). The hold misses are skew: the capture clock of the
slot table passes a chain of the tree builder's delay buffers of which one drives 78 fF of wire (257 ps at FF), while
the launch branch has none. With placement parasitics the same tree gave +9.2 ps of hold, so the global route's
routes of those nets are much longer than the placement estimate (not yet traced). Both are for the next pass: the repair at global
route that was left out here, and the delay buffers placed beside their sinks.

Sign-off of the top gave SIGNOFF FAIL: bench, coverage (lines and branches), mutants, gate-level simulation,
equivalence, the power grid and the crossings (with the entries added in this pass) pass. Open: slack, electrical
(490 pins over the slew limit at SS), clocks (port skew 282 ps), routing (515 violations by its count), drc (16,299
V6 spacing markers at the grid's M6 to M7 vias and 39 others), lvs (2 shorts, one VDD to VSS), ir (3.98% on VDD,
limit 2.0%), macros (the router copies of the block views), structure (``apb_penable`` read nowhere) and levels.
Power at TT on the workload run: 244 mW.

Flat timing
-----------

``scripts/flat_timing.sh`` ran on the tile's and the condition unit's sign-off outputs and, for the top, on the
flow's netlist and extraction (``build/top/final.v``, ``build/top/reports/routed.spef``), since the top's sign-off
was still running. Worst slack (ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Hold endpoints failing
   * - func, slow
     - -596.0
     - -366.0
     - 926
   * - func, fast
     - -212.1
     - -321.7
     - 1,186
   * - shift, slow
     - +368.0
     - -114.3
     - 12
   * - shift, fast
     - +576.7
     - -133.9
     - 163

Inside the partitions the flat setup is close to each level's own sign-off (tile +5.9 ps against +6.1, condition
unit -6.8 ps as signed off), while the tile's hold at FF reads +3.9 ps flat against -1.2 ps alone (not yet traced).
The large misses are all in the top's own logic or on its ports. The bus stages' slack is in
the flat timing report (``build/flat_timing_pass2``); the worst are the segment bus from the dispatcher to station
3 (-248.8 ps setup at SS) and the table read-back from tile 1 (-287.4 ps).
