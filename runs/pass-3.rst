pass-3: the tile signed off, the condition unit routed clean, the top on the new views
=====================================================================================

The third pass reruns every level from floorplan with the flow changes of 56dc34c to 1b520d6. Stages ran with
``make`` at 7 threads, and sign-off with ``signoff run signoff/<level>.toml --out build/signoff/<level> --record``.

What changed, and why
---------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Report line or probe that called for it
   * - ``-balance_levels`` dropped from the tree builder
     - CTS-0132 in every clock-tree log: the option is obsolete and was ignored in pass-1 and pass-2
   * - leaf clusters of at most 20 um (tile, condition unit, top)
     - tile pass-1: 2 clock pins at 89.9 ps of slew on a leaf net of 13 sinks over 46 um, routed on M2 and M3.
       Probes of the clock-tree and repair stages: tile skew before repair 278 to 254 ps, hold buffers 2,535 to
       2,477; condition unit clock and delay buffers 928 to 707; top global-route overflow 3,477 to 2,571
   * - 20% slew and 10% capacitance margin in repair after the tree
     - tile pass-1: 73 output buffers at up to 0.386 ns of slew (limit 0.32)
   * - condition unit: no double-spacing rule on clock nets, 10 ps setup margin, up to 20 router passes
     - pass-2: 1,460 of 1,930 router violations in one 20 um square at the signature table, where 57 of its 64 clock
       gates stand with their trees
   * - repair on the routed database in rounds (``flow/scripts/eco.tcl``)
     - tile: routed hold -13.2 ps at FF on input ports (flow's extraction)
   * - top grid: rail vias at a 78 nm cut pitch
     - pass-2: 16,299 V6.S.1-2-3 markers; the grid stage's V6 cuts now stand 46 nm apart (were 34)
   * - top grid: M7 strap pairs next to the central reserved band
     - pass-2: IR 3.98% at u_tile3's centre, fed along the block's M6 pins from straps 8 to 12 um away
   * - top rows from three rows above the south edge
     - pass-2 LVS: VDD, VSS and apb_pwdata[1] joined where a rail's via stack met an M5 pin
   * - top database read back with the blocks' own LEF views
     - pass-2 macros: the database held the router's copies
   * - ``apb_penable`` under ``[[allow]]`` (unread input)
     - pass-2 structure; the slave starts an access on PSEL (interface, APB access)

Trials that were not kept: a clock-gate move to the centre of its registers left the condition unit's crowded
square unchanged (its gates already stand among their registers); hold margins of 14 and 20 ps at the tile took
3,883 and more than 6,279 hold buffers (RSZ-0060), against 2,477 at 10 ps.

Tile (run pass-3-tile): SIGNOFF PASS
------------------------------------

Scripts of 9549f06 (the repair stage's later edits in 1b520d6 act only on a router stop, DRT-1231, which the tile
did not meet). Detailed route ended with 0 violations. Routed, the flow's extraction read setup +3.0 ps and hold
-13.2 ps (92 endpoints, input ports ``seg_bus`` to ``seg_fields``). The first repair round added 202 hold buffers
and resized 17 cells (220 cells placed, wires of 183 nets removed, router clean after three passes): hold -2.8 ps.
The second round left hold at -0.4 ps in the flow's extraction.

.. list-table:: Tile, sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func, SS / TT / FF
     - +3.1 / +208.4 / +273.4 ps, TNS 0
   * - Hold WNS, func, SS / TT / FF
     - +13.2 / +6.6 / +2.9 ps
   * - Setup WNS, shift, SS / TT / FF
     - +5,316.2 / +5,458.4 / +5,533.5 ps; shift hold as func
   * - Clock latency, skew, port skew (SS); worst clock slew
     - 287 ps, 75.3 ps, 33.2 ps (limit 50); 43.2 ps (limit 60)
   * - Router violations, DRC, LVS
     - 0, 0 judged markers, clean
   * - Utilization, cell area, placed cells, wire length
     - 54.4%, 4,355 um2, 31,195, 280,396 um
   * - Power at TT on the workload run, IR drop
     - 47.6 mW (39.3 mW of it in the memories), 0.42%
   * - Coverage, mutants
     - 100% lines, 99.3% branches; 86.7% of 30, 75% of 20 in control
   * - Scan chains, SLVT (own checks on ``build/tile/final.odb``)
     - 5 chains of 954 flops shift without a mismatch; 0 of 31,195 cells SLVT

Condition unit (run pass-3-condition)
-------------------------------------

Scripts of 1b520d6 (the repair stage ran before its last line, which refreshes the copied database's date). Global
route left no overflow; the router took 7 minutes for three passes (681 violations left) and, with up to 20 passes,
ended with 0. After three passes 377 of the 681 still lay in and beside the old crowded region (x = 20 to 80 um, y = 0 to
40 um); the later passes cleared them.

A repair round on the routed unit (308 new, resized or moved cells, 285 nets rerouted) first stopped on a pin
without access (DRT-1231, ``g_event[2].u_queue.g_entry[3].entry_q[26]/D``); with that flop's nets unrouted too it
ran, but the router stayed at 1,592 violations through every pass and setup fell from -22.3 to -82.2 ps. The second
round stopped in the resizer (RSZ-0074, a global route reaching 3 of 5 pins). The unit therefore keeps its routed
database (``flow/condition/eco.tcl``).

.. list-table:: Condition unit, sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func, SS / TT / FF
     - -22.3 / +180.0 / +247.9 ps (10 endpoints at SS, TNS -60.9 ps)
   * - Hold WNS, func, SS / TT / FF
     - -3.0 / +0.4 / -4.7 ps (1 endpoint at SS, 3 at FF)
   * - Setup WNS, shift, SS
     - +5,239.1 ps
   * - Clock latency, skew, port skew (SS); worst clock slew
     - 346 ps, 71.0 ps, 38.7 ps; 62.6 ps at TT on 4 pins (limit 60)
   * - Router violations, DRC, LVS
     - 0, 0 judged markers, clean
   * - Utilization, cell area, placed cells, wire length
     - 53.7%, 3,937 um2, 25,342, 250,559 um
   * - Power at TT on the workload run, IR drop
     - 32.2 mW; 1.40% on VSS, 1.38% on VDD (limit 1.0%) at the pending buffer's memory
   * - Coverage, mutants
     - 99.1% lines, 98.8% branches; 93.3% of 30, 80% of 20 in control
   * - Scan chains, SLVT (own checks on ``build/condition/final.odb``)
     - 6 chains of 827 and 828 flops shift without a mismatch; 0 of 25,342 cells SLVT

Sign-off verdict: SIGNOFF FAIL, on slack, clocks and ir; routing, drc, lvs and electrical now pass (their pending rows
were removed). The M5 straps added over the memories made the drop worse (1.02% in pass-2): in the macro grid they
stand in place of the core's straps over the memories rather than beside them. They are to come out.

Top (run pass-3-top)
--------------------

Scripts of 1b520d6, with the tile and condition unit views of this pass (the tile's stages were kept with ``make
-o`` on its views and GDS, since the repair stage's later edits do not change what it does on the tile). After the
tree and repair at both corners the flow read setup -11.5 ps and hold -1.9 ps with placement parasitics. Global
route left 3,330 of overflow (pass-2: 3,477) and read setup -396.5 ps and hold -187.4 ps; the detailed router left
579 violations. Routed, the flow's extraction read setup -453.7 ps (TNS -154,655 ps) and hold -218.3 ps; the top
takes no repair on its routed database (``eco_repair 0``).

.. list-table:: Top, sign-off figures (pass-2 in brackets)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func, SS / TT / FF
     - -453.7 / -214.3 / -87.9 ps (-596.0 / -345.0 / -212.1); 910 endpoints at SS, TNS -131.3 ns
   * - Hold WNS, func, SS / TT / FF
     - -218.3 / -206.7 / -201.6 ps (-366.0 / -339.6 / -321.7)
   * - Shift, SS
     - setup +459.2 ps, hold as func
   * - Port skew (SS), worst clock slew (TT)
     - 88.4 ps (281.9), 317.4 ps on 468 pins
   * - Router violations (sign-off count), DRC markers judged
     - 803 (515), 37 in 6 rules (16,338); V6.S.1-2-3 1 (16,299)
   * - LVS
     - 2 shorts: VDD, VSS and two clock nets in channel 1; the condition unit's constant ``cfg_rdata`` bits
   * - IR drop
     - 3.15% on VDD, 3.12% on VSS (3.98%, 3.92%; limit 2.0%)
   * - Power at TT on the workload run
     - 231.8 mW (244)
   * - Macros, structure
     - pass (the final database carries the blocks' own views; ``apb_penable`` listed)
   * - Reserved M7 bands, SLVT (own checks on ``build/top/final.odb``)
     - no M7 shape in the 7 bands (17,614 M7 shapes, 26,889 routed nets); 0 of 26,019 cells SLVT

Sign-off verdict: SIGNOFF FAIL; open: routing, ir, drc, lvs, slack, clocks, electrical, levels. The cause of the
timing misses is the same as in pass-2: channel 1 holds the slot table (6,361 cells, about 67% of its rows) and its
horizontal layers are full, so global routing puts 2,485 of its 3,477 overflow (pass-2 figures) on horizontal edges
over tile 1 and the condition unit, where no horizontal layer is free, and the detailed router detours those nets
(pass-2: a clock net with a 116 um span routed 448 um, 239 um of it on M7). Flat timing was not run again on this
pass; the flat figures in the documents are those of run pass-2-flat.
