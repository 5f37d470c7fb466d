pass-5: the condition unit's tree padded, the top's channel 2 emptied, routed repair at the top
==============================================================================================

Release 1.0 left the condition unit at -21.8 ps of setup with 69 ps of clock skew against its worst path and 80 ps
of port skew, and the top with 29 shorts, one LVS short and its IR hot spot at the dispatcher's region, all at the
condition unit's west edge. Pass-5 pads the condition unit's tree as the top's, takes the top's lane scheduler and
register block out of channel 2 into the dispatcher's region, ends the region's rows beside the condition unit in
the middle of the reserved band, and turns on the routed repair at the top. The tile's database and sign-off of
release 1.0 stand, since none of its inputs changed. Stages ran with ``make`` at 7 threads in new build folders,
and sign-off with ``signoff run signoff/<level>.toml --record --out build/signoff/<level>``.

What changed, and why
---------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Report line or probe that called for it
   * - condition unit: register tree padded to its latest group (``clock_balance.tcl`` after ``clock_gates.tcl``,
       as at the top)
     - release-1.0-condition: the worst setup path launched at 315.1 ps and captured at 245.9 ps, and the reset
       synchronizer ``rst_q`` clocked at 234.8 ps against a port-register mean of 314.8 ps
   * - top: the lane scheduler and the register block placed in the dispatcher's region (were in channel 2)
     - release-1.0-top: the 29 shorts lay in channel 2 between x = 50.5 and 98 um among ``u_lanes`` and ``u_regs``
       wires and the rails' via stacks, where 2,270 lane cells and 202 register cells filled the channel's 50 um next
       to the region; the worst setup path ran from ``u_lanes`` ``alloc_q`` in the channel to the slot table's
       clock-gate enables in the region
   * - top: the region's rows beside the condition unit end at x = 45 um, the middle of the reserved band at 40 to
       50 um (were at 50.27 um)
     - release-1.0-top ``ir/VSS.voltage.csv``: along the row at y = 367.47 um the drop rose from 2.8 mV at x = 38.3 um
       to 15.8 mV at 50.0 um, so 13 of the 15.8 mV built up on the last 11 um of rail east of the strap pair at
       37.7 to 39.4 um, which nothing fed from the east
   * - top: the legalizer may move a cell 100 um along the rows and 50 um across them (a wrapper of
       ``detailed_placement`` in ``flow/top/settings.tcl``)
     - trial runs below: with the shorter rows, repeaters that the placement's repair puts over the condition unit
       found no free site within the default reach (DPL-0036)
   * - top: routed repair on (``flow/top/eco.tcl``: setup to 0 ps, slew and capacitance 5% below their limits, one
       round)
     - release-1.0-top: setup -31.1 ps, 49 slew misses; the ECO trial on the release database had reached +1.6 ps in
       its own timing before it was stopped
   * - the router's copies of the blocks' LEF views are rewritten only when their content changes
     - a new checkout gave ``block_lef.tcl`` a new date, so make rewrote the copies and reran the top from its
       floorplan although no input had changed

Trials of the top
-----------------

Each trial ran from the floorplan on the condition unit of release 1.0 and stopped where it failed or was judged.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against release 1.0
     - Result
   * - a
     - lane scheduler in the region; hard placement blockage over the region beside the condition unit from
       x = 40 um
     - global placement diverged (GPL-0305): the placer counted the blockage's 1,257 um2 as fixed area in every
       region, channel 2's utilization read -2,894%
   * - b
     - lane scheduler in the region; rows beside the condition unit end at x = 40 um
     - detailed placement failed on 9 repeaters over the unit's west part (DPL-0036)
   * - c
     - as b, rows end at x = 45 um
     - DPL-0036 on 3 repeaters at x = 68 to 70 um
   * - d
     - as c, legalizer reach 60 x 30 um
     - DPL-0036 on 1 repeater at (102.9, 339.95) um, 58 um east of the rows and 36 um above channel 2
   * - e
     - as d, reach 100 x 50 um, condition unit of pass-5, routed repair on
     - global route: 72 of overflow, setup -164.8 ps before repair and -124.2 ps after it, the worst paths from the
       register block's control registers (``clear_valid``, ``ctrl_min_free``) in channel 2 into the dispatcher and
       the lane scheduler; stopped
   * - f
     - as e, with the lane scheduler and the register block in channel 2 as in release 1.0
     - global route: 57 of overflow, setup -119.8 ps and hold -41.7 ps before repair; stopped during its repair,
       since pass-5-top (both units in the region) read better

The condition unit
------------------

The condition unit ran from its floorplan with the padded tree: ``clock_balance.tcl`` added 214 delay buffers and
left the register groups within 350.4 to 386.5 ps at the placement estimate. Hold repair added 2,344 buffers after
the tree, 742 at global route and 208 in the routed round (5,177 after the tree in release 1.0). The route ended at
0 violations with setup at -5.1 ps and hold at -20.4 ps in the flow's timing; one repair round (211 new or resized
cells, 160 nets rerouted) took them to +9.5 and -5.4 ps. Sign-off (run pass-5-condition):

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0-condition
     - pass-5-condition
   * - Setup WNS, func, SS
     - -21.8 ps on 14 endpoints
     - -3.7 ps on 1 endpoint (``cfg_addr[6]`` to ``u_config.cfg_rdata[9]``)
   * - Hold WNS, FF
     - +4.9 ps
     - +7.6 ps
   * - Port skew
     - 80.0 ps at SS on 53 registers
     - 57.8 ps at SS on 3 registers (``u_config.g_entry[0].entry_q[10]`` at 404.8 ps, mean 347.1 ps)
   * - Clock slew
     - 36.1 ps
     - 61.8 ps at TT on 2 pins (``u_config.g_entry[24].entry_q[0]``)
   * - IR, DRC, LVS, router
     - 0.35%, clean, clean, 0
     - 0.34%, clean, clean, 0
   * - Cell area, utilization
     - 4,074 um2, 54.5%
     - 4,112 um2, 54.7%

The port registers that are still late and the two pins over the slew limit lie behind the configuration entries'
clock gates. Under each gate the tree builder made two levels of BUFx8 for a handful of registers, and routed, these
subtrees are slower than the placement estimate to which the tree was padded (``u_config.g_entry[0]``: 74 ps from
the gate's output to its registers at SS). A pass that pads the tree with the routed wires, or a clock ECO on the
routed unit, is the next step; it was not run, since any change to the unit reruns the top.

The top
-------

The top ran from its floorplan on the pass-5 condition unit, with the lane scheduler and the register block in the
dispatcher's region. The first global route had 185 of overflow, all at the condition unit's west edge (x = 51.3 to
52.4 um), where nets stepped onto M7 inside the unit's M6 blockage; repair at global route left setup at -33.4 ps
and hold at -5.8 ps. Routing was started on that result, since the overflow stood in one column and timing was
within reach of the routed repair. The router ended at 397 violations after 12 passes (release 1.0: 49), the routed
timing read -52.9 ps of setup and -29.8 ps of hold, and the routed repair round (243 new, resized or moved cells,
274 nets rerouted, 158 hold buffers) left 274 router violations, hold met and setup at -145.2 ps. Sign-off (run
pass-5-top):

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0-top
     - pass-5-top
   * - Setup WNS, func, SS
     - -31.1 ps on 110 endpoints
     - -154.0 ps on 407 endpoints (``ing_tuser[7]`` to ``u_dispatcher/entry_match_q[19]``), -16.29 ns in all
   * - Hold WNS
     - -8.4 ps at SS, -7.6 ps at FF
     - met: +17.3 ps at SS, +3.4 ps at FF
   * - Slew
     - 49 pins, worst 0.425 ns
     - 15 pins at SS (worst 0.410 ns), 1 at TT, 19 at FF (limit 0.32 ns)
   * - Port skew; clock slew
     - 58.2 ps at FF; 60.8 ps on 3 pins
     - 44.9 ps (passes); 64.1 ps on 7 pins
   * - Router violations, DRC, LVS
     - 41, 0 judged markers, 1 short
     - 278 (177 shorts), 12 judged markers, 13 shorts
   * - IR drop
     - 2.26% at the dispatcher's region's east edge
     - 1.32%, at tile 0's centre (passes)
   * - Cell area, placed cells, power at TT
     - 4,454 um2, 27,061, 233.4 mW
     - 4,378 um2, 26,293, 234.0 mW

Two of the release's misses are cured at their cause: the IR drop (the region's rows no longer run past the last
strap) and the hold at the ports, which the routed repair now mends. Channel 2 is clear, but the lane scheduler and
the register block filled the region's north-east part, between the slot table, channel 1 and the condition unit's
fetch and reply pins, to 92.6% of its area (x = 30 to 45 um, y = 370 to 420 um, against 55.4% in release 1.0). 240 of
the 278 router violations, the 12 DRC markers and the slot table's match paths lie there, and the routed repair's
reroute lengthened those paths by another 92 ps in the flow's timing. The region's density, not its size, is the
next fix: a density limit on the region's north-east part, or the register block in channel 1 next to the region.

The sign-off run's verdict is FAIL, on the ``top:ir`` pending row, under which nothing failed any more, and on the
DRC check, which had no row. With both rows corrected, a second run on the same database (pass-5-top-verdict,
``--out build/signoff/top-verdict``, not recorded) gave SIGNOFF OPEN: 22 checks pass, and routing, drc, lvs, slack,
clocks, electrical, levels and goals stay open.

Probes
------

* Clock tree with ``-distance_between_buffers 40`` at the top (clock-tree stage only, release placement): the port
  registers' spread at the placement estimate went from 12.8 to 10.6 ps at FF and from 22.8 to 17.9 ps at SS, with
  362 padding buffers in place of 419. Not taken, since the gain was small against the routed spread.
* Egress port skew of release-1.0-top at FF: the egress registers' clock came through a 174-um net from the
  dispatcher's region to a BUFx24 in channel 2, whose wire delay (89.5 ps at FF) does not scale with the corner, while
  the padding buffers of the other groups do.

What failed, and what was not run or not checked
------------------------------------------------

* The condition unit and the top are not signed off (above). The top routes worse than release 1.0.
* Flat timing of pass-5: see the flat timing document.
* The own checks ran on the pass-5 databases: scan shift through all 32 chains, the four-state reset check, the SLVT
  share and the reserved-band check pass; utilization fails at the condition unit (54.7%). A first scan run read the
  chain lists of another build folder and failed on 6 chains; run again with the chain lists of these databases, it
  passed.
* ``make signoff`` as one command from a clean clone was not run for pass-5; the levels were built and signed off
  one at a time, as listed above.
