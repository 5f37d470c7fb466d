pass-1: first full pass to GDS at every level
=============================================

Each level was taken from its synthesized netlist through scan insertion, placement, clock tree, repair at the slow
and fast corners, global and detailed routing, fill and GDS by ``make layout-<level>`` (7 threads), and then through
``signoff run signoff/<level>.toml --out build/signoff/<level> --record``, which covers both modes in one run. The
outline is the one frozen at RTL freeze (209.952 um wide, tiles 133.92 um and the condition unit 101.52 um high).

Tile
----

The tile was built with the scripts of commit 3744717; later commits change the scripts only where the tile does not
reach them (the top's global-route settings), which was checked stage by stage on the logs. Sign-off ran on it at
commit c03f97a.

.. list-table:: Tile, routed
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func, SS / TT / FF
     - +6.1 / +190.5 / +261.6 ps, TNS 0
   * - Hold WNS, func, SS / TT / FF
     - +9.1 / +5.0 / -1.2 ps (2 endpoints, TNS -1.9 ps)
   * - Setup WNS, shift, SS / TT / FF
     - +5,304.8 / +5,440.5 / +5,513.6 ps
   * - Hold WNS, shift, SS / TT / FF
     - +9.1 / +5.0 / -1.2 ps
   * - Clock latency, skew (SS)
     - 318 ps, 70.5 ps; port skew 33.8 ps (limit 50)
   * - Global-route overflow
     - 0
   * - Router violations, DRC violations (judged rules)
     - 0, 0
   * - LVS (trace of the GDS against the database)
     - clean: no opens in 33,037 nets, no shorts, every port labelled
   * - Utilization (cells, taps and macros over the core)
     - 54.8%
   * - Cell area, placed cells
     - 4,469 um2, 31,827
   * - Wire length
     - 284,394 um
   * - Power at TT on the workload run, IR drop
     - 49.8 mW (39.3 mW of it in the memories), 0.42% (2.95 mV on VSS)

Sign-off verdict: SIGNOFF FAIL, only because the pending list still held rows for checks that now pass, and three
checks open: ``slack`` (hold at FF), ``clocks`` (2 clock pins at 89.9 ps slew at TT, limit 60) and ``electrical``
(73 output-port buffers at up to 0.386 ns slew at SS, limit 0.32). Gate-level simulation of the synthesized and the
routed netlist passes every test with zero, random and all-ones power-up values after the top's reset fix (fd355a7);
before it, every test failed at cycle 1 on a verdict of random data.

Condition unit
--------------

The unit was built from commit a98749f's settings on the frozen outline (3744717): placement density 0.52 and global
routes kept off M2 and M3 (adjustments 0.45 and 0.35). After the tree and repair at both corners, setup was -1.9 ps
and hold +9.9 ps; after global routing and its repair, setup -22.0 ps and hold +10.0 ps; utilization at global
route 54.0% (``scripts/check_utilization.tcl``).

Its detailed route did not converge in the time of this pass. The first run went 9,637, 2,310, 1,930, 1,017 and 818
violations after passes 0 to 4, with 15 to 40 minutes a pass and most threads idle on a few regions, and was stopped
at pass 5. The rerun with the route capped at pass 2 (cd043ef) had reached the same 2,310 after pass 1 when this
pass was closed, so the unit has no routed database, GDS or sign-off run of this pass. The regions that hold the
router back have not been located yet; the banks' pin edges, which face 30-um logic columns with about 270 pins a
bank, are the first suspects.

Top
---

The top ran from commit ba787a0 on (the scripts of c03f97a and cd043ef change only its global and detailed route
settings), with the tiles' routed views and the condition unit's views written from its global-route database, since
the unit's detailed route was still running. Its flow and sign-off with the unit's routed views are for the next
pass.

.. list-table:: Top, stages reached
   :header-rows: 1

   * - Stage
     - Figure
   * - Clock tree
     - the top's own registers at a mean of 720 to 780 ps (SS); 56 delay buffers bring the clock gates' registers and
       the blocks' registers (pin arrival plus the view's mean internal latency) to that mean
   * - Repair after the tree (both corners)
     - setup -31.7 ps (TNS -1,408 ps), hold -31.1 ps (TNS -259 ps); 136,005 um2 with the blocks, 93% of the core
   * - Global route
     - 259,957 overflow after ten passes, 218,745 of it on M3 (over the blocks' edges and in channel 1), M7 used to 10.8%;
       before repair, setup -462.4 ps and hold -274.0 ps with global-route parasitics
   * - Scan
     - all 32 chains (92 to 984 flops) shift without a mismatch through the placed top and the routed tile
       (``make scan-sim-top``)

The global route's overflow is the top's main open problem. Every wire that crosses a block must climb to M7 in a
channel, and channel 1 holds the dispatcher's slot table (6,512 cells, 1,285 um2 of its 2,380 um2 of rows). The
trial at placement density 0.75 packed the channel's west half solid; at 0.55 the cells spread, but the
overflow stayed. The top's run was stopped during hold repair at global route, to leave the machine to the condition
unit's sign-off, so the top did not reach detailed routing, GDS or sign-off in this pass.
